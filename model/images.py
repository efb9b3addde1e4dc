# Test images

import math
import random

WIDTH = 4096
PIXEL_MAX = 4095

# Bayer colour of (row parity, column parity): R Gr / Gb B
BAYER_GAINS = ((0.62, 1.0), (1.0, 0.78))


def clip(value):
    return min(max(int(value), 0), PIXEL_MAX)


def uniform(rng, count):
    # Only random() has a sequence that Python keeps across versions.
    return int(rng.random() * count)


def flat_rows(rows, levels=((1010, 2230), (2190, 700))):
    return [[levels[y % 2][x % 2] for x in range(WIDTH)] for y in range(rows)]


def gradient_rows(rows, first_row=0):
    image = []
    for y in range(first_row, first_row + rows):
        image.append([clip(200 + x * 0.8 + 37 * y) for x in range(WIDTH)])
    return image


def noise_rows(rows, seed):
    rng = random.Random(seed)
    return [[uniform(rng, PIXEL_MAX + 1) for _ in range(WIDTH)] for _ in range(rows)]


def alternating_rows(rows):
    row = [0 if (x // 2) % 2 == 0 else PIXEL_MAX for x in range(WIDTH)]
    return [list(row) for _ in range(rows)]


def flat_then_noise_rows(rows, seed, level=(1500, 2600)):
    rng = random.Random(seed)
    half = WIDTH // 8
    image = []
    for _ in range(rows):
        row = []
        for _ in range(4):
            for x in range(WIDTH // 4):
                if x < half:
                    row.append(level[x % 2])
                else:
                    row.append(uniform(rng, PIXEL_MAX + 1))
        image.append(row)
    return image


class Scene:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.rng = rng
        self.phase = rng.random() * 2 * math.pi
        self.tilt = 300 + rng.random() * 900

        # Soft objects
        self.blobs = []
        for _ in range(14):
            centre = rng.random() * WIDTH
            radius = 60 + rng.random() * 500
            level = (rng.random() - 0.35) * 1800
            self.blobs.append((centre, radius, level, rng.random() * 0.6 - 0.3))

        # Hard edges, slanted so that rows differ
        self.edges = []
        for _ in range(12):
            start = rng.random() * WIDTH
            width = 30 + rng.random() * 400
            level = (rng.random() - 0.5) * 1600
            slope = (rng.random() - 0.5) * 3
            self.edges.append((start, width, level, slope))

        # Textured patches
        self.patches = []
        for _ in range(6):
            start = rng.random() * WIDTH
            width = 100 + rng.random() * 500
            period = 3 + rng.random() * 9
            amplitude = 60 + rng.random() * 260
            self.patches.append((start, width, period, amplitude))

    def luminance(self, x, y):
        value = 700 + self.tilt * x / WIDTH + 250 * math.sin(2 * math.pi * x / 1700 + self.phase) + 4 * y
        for centre, radius, level, drift in self.blobs:
            distance = abs(x - centre - drift * y) / radius
            if distance < 1:
                value += level * (1 - distance * distance)
        for start, width, level, slope in self.edges:
            left = start + slope * y
            if left <= x < left + width:
                value += level
        for start, width, period, amplitude in self.patches:
            if start <= x < start + width:
                value += amplitude * math.sin(2 * math.pi * x / period) * math.cos(2 * math.pi * y / 7)
        return value

    def rows(self, count, first_row=0):
        image = []
        for y in range(first_row, first_row + count):
            row = []
            for x in range(WIDTH):
                light = self.luminance(x, y) * BAYER_GAINS[y % 2][x % 2]
                shot = (self.rng.random() + self.rng.random() - 1) * (4 + math.sqrt(max(light, 0)) / 6)
                row.append(clip(light + shot))
            image.append(row)
        return image


def natural_rows(rows, seed, first_row=0):
    return Scene(seed).rows(rows, first_row)
