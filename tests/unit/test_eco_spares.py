"""Tests of the metal-only ECO stage's choice of spares by place and drive.

Each test lays a small change and a few spares of the kit's cells on a
plane, runs the choice and checks one of its rules: the polarity of an XOR
cell, the XOR made of a pair of gates, spare buffers on a long net, the
reach by drive, the spare flop of a register's own branch, the drive model
and the checks of a seed file. The tests that rewrite logic also prove that
the cells chosen compute the change's function, by their Liberty functions
on every input value.
"""

import itertools
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'flow'))
import eco_cones  # noqa: E402
import eco_spares  # noqa: E402

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2')
LIBERTY = os.path.join(PLATFORM, 'lib/sg13g2_stdcell_slow_1p08V_125C.lib')
RC = os.path.join(PLATFORM, 'setRC.tcl')
MASTERS = {'xor2': 'sg13g2_xor2_1', 'xnor2': 'sg13g2_xnor2_1', 'nor2': 'sg13g2_nor2_1',
           'a21oi': 'sg13g2_a21oi_1', 'nand2': 'sg13g2_nand2_1', 'o21ai': 'sg13g2_o21ai_1',
           'inv': 'sg13g2_inv_2', 'buf': 'sg13g2_buf_4', 'sdfrbpq': 'sg13g2_sdfrbpq_1'}


def spare(group, kind, number, x, y, branch=''):
    return {'name': f'spare_{group}_{kind}_{number}', 'master': MASTERS[kind], 'x': x, 'y': y, 'branch': branch}


def group(name, x, y, kinds, branch=''):
    """A group of spares, one of each kind, a few um apart."""
    return [spare(name, kind, 0, x + 3 * index, y, branch) for index, kind in enumerate(kinds)]


def driver(master, x, y, slew=0.2):
    return {'driver': {'master': master, 'point': [x, y], 'slew': slew}, 'loads': []}


def xor_change():
    """One XOR of a boundary net p and an enable e into register r."""
    return {
        'cells': [
            {'name': 'enable', 'master': 'sg13g2_nand2_1', 'kind': 'nand2', 'pins': {'A': 'a', 'B': 'b', 'Y': 'e'},
             'outputs': ['Y']},
            {'name': 'flip', 'master': 'sg13g2_xor2_1', 'kind': 'xor2', 'pins': {'A': 'p', 'B': 'e', 'X': 'd'},
             'outputs': ['X']},
        ],
        'changed_registers': [{'name': 'r', 'pins': {'D': 'd'}}],
        'new_registers': [],
        'boundary': {'p': ['net', 'p'], 'a': ['net', 'a'], 'b': ['net', 'b']},
    }


def xor_site(spares):
    return {
        'spares': spares,
        'keys': {'p': driver('sg13g2_o21ai_1', 100, 100), 'a': driver('sg13g2_inv_1', 100, 120),
                 'b': driver('sg13g2_inv_1', 110, 120)},
        'registers': {'r': {'master': 'sg13g2_sdfrbpq_1', 'point': [102, 100], 'slack': 1.0}},
        'branches': {},
    }


def choose(change, site, seed=(), **options):
    model = eco_spares.prepare(change, site, LIBERTY, eco_spares.read_wire(RC))
    return eco_spares.run(change, site, model, 'eco_test', seed, **options)


def functions():
    library = eco_cones.read_liberty([LIBERTY])
    return {master: {pin: eco_cones.compile_function(function) for pin, function in cell['outputs'].items()
                     if function}
            for master, cell in library.items() if master in MASTERS.values()}


def evaluate(stage, values):
    """Values of every key from the boundary keys' values, by the chosen cells."""
    compiled = functions()
    nets = dict(values)
    cells = [cell for cell in stage.cells.values()]
    for _ in range(len(cells) + 1):
        for cell in cells:
            inputs = {pin: key for pin, key in cell['pins'].items() if pin not in cell['outputs']}
            if all(key in nets for key in inputs.values()):
                words = {pin: (-1 if nets[key] else 0) for pin, key in inputs.items()}
                for pin in cell['outputs']:
                    nets[cell['pins'][pin]] = compiled[cell['master']][pin] and \
                        bool(eval(compiled[cell['master']][pin], {}, {'v': words}) & 1)
    return nets


def assert_xor_function(stage):
    key = stage.changed['r']['pins']['D']
    for p, a, b in itertools.product((False, True), repeat=3):
        nets = evaluate(stage, {'p': p, 'a': a, 'b': b})
        assert nets[key] == (p != (not (a and b))), (p, a, b)


def test_liberty_is_there():
    assert os.path.exists(LIBERTY), LIBERTY
    assert os.path.exists(RC), RC


def test_polarity_takes_the_near_xnor2():
    # The near group has an xnor2 and an inverter, the only xor2 is 300 um
    # off: the cell takes the xnor2 with one operand inverted
    spares = group('near', 150, 100, ['xnor2', 'inv', 'nand2']) + group('far', 100, 400, ['xor2'])
    stage = choose(xor_change(), xor_site(spares))
    assert stage.taken['flip'] == ['spare_near_xnor2_0']
    assert stage.forms['flip'][0] == 'xnor2'
    assert any(cell['kind'] == 'inv' for cell in stage.cells.values())
    assert_xor_function(stage)


def test_pair_where_no_xor_type_spare_is_within_reach():
    # The XOR-type spares stand 700 um off, beyond an o21ai_1's reach from
    # the boundary driver; a nor2 and an a21oi of one group stand near
    spares = group('near', 150, 100, ['nor2', 'a21oi', 'nand2']) + group('far', 100, 800, ['xor2', 'xnor2', 'inv'])
    stage = choose(xor_change(), xor_site(spares))
    assert stage.forms['flip'][0] == 'nor2+a21oi'
    assert sorted(stage.taken['flip'] + stage.taken['flip_inner']) == ['spare_near_a21oi_0', 'spare_near_nor2_0']
    assert_xor_function(stage)


def test_single_preferred_to_a_nearer_pair():
    # A pair 20 um off and an xor2 130 um off, both within reach: the single
    # cell is taken
    spares = group('near', 120, 100, ['nor2', 'a21oi', 'nand2']) + group('mid', 230, 100, ['xor2'])
    stage = choose(xor_change(), xor_site(spares))
    assert stage.taken['flip'] == ['spare_mid_xor2_0']
    assert_xor_function(stage)


def long_change():
    """A nand2 of two boundary nets far from the register that it feeds."""
    return {
        'cells': [{'name': 'gate', 'master': 'sg13g2_nand2_1', 'kind': 'nand2', 'pins': {'A': 'a', 'B': 'b', 'Y': 'd'},
                   'outputs': ['Y']}],
        'changed_registers': [{'name': 'r', 'pins': {'D': 'd'}}],
        'new_registers': [],
        'boundary': {'a': ['net', 'a'], 'b': ['net', 'b']},
    }


def long_site(spares):
    return {
        'spares': spares,
        'keys': {'a': driver('sg13g2_inv_1', 100, 100), 'b': driver('sg13g2_inv_1', 110, 100)},
        'registers': {'r': {'master': 'sg13g2_sdfrbpq_1', 'point': [1500, 100], 'slack': 1.0}},
        'branches': {},
    }


def test_long_net_gets_a_spare_buffer():
    # The register is 1,400 um from the nand2 spare, beyond its drive; a
    # spare buf_4 beside the nand2 drives the net
    spares = group('west', 105, 110, ['nand2', 'buf']) + group('east', 1400, 110, ['inv'])
    stage = choose(long_change(), long_site(spares))
    assert stage.buffers and stage.buffers[0][0] == 'd'
    assert stage.buffers[0][1] == ['spare_west_buf_0']
    nets, slews = stage.estimate_nets()
    assert max(slews.values()) <= eco_spares.PLAN_MARGIN
    for a, b in itertools.product((False, True), repeat=2):
        nets = evaluate(stage, {'a': a, 'b': b})
        assert nets[stage.changed['r']['pins']['D']] == (not (a and b))


def test_net_timed_late_gets_a_spare_buffer():
    # A net that meets the margin on the estimate but that the layout stage
    # timed over it is buffered in the next round
    spares = group('west', 105, 110, ['nand2', 'buf']) + group('east', 1400, 110, ['inv'])
    site = long_site(spares)
    site['registers']['r']['point'] = [300, 100]
    change = long_change()
    assert not choose(change, site).buffers
    stage = choose(long_change(), site, timed_late=['d'])
    assert [entry[0] for entry in stage.buffers] == ['d']


def test_net_timed_late_must_be_of_the_change():
    spares = group('west', 105, 110, ['nand2', 'buf'])
    with pytest.raises(eco_spares.Refused, match='not nets of the change'):
        choose(long_change(), long_site(spares), timed_late=['other'])


def test_long_net_refused_without_a_buffer():
    spares = group('west', 105, 110, ['nand2']) + group('east', 1400, 110, ['inv'])
    with pytest.raises(eco_spares.Refused, match='finds no spare buffer'):
        choose(long_change(), long_site(spares))


def test_reach_by_drive():
    model = eco_spares.prepare(long_change(), long_site(group('west', 105, 110, ['nand2', 'buf', 'o21ai'])),
                               LIBERTY, eco_spares.read_wire(RC))
    # An x1 XOR-type or o21ai spare reaches less than 500 um, a buf_4 more
    assert model.reach('sg13g2_o21ai_1') < model.reach('sg13g2_nand2_1') < model.reach('sg13g2_buf_4')
    assert model.reach('sg13g2_o21ai_1') < 500 < model.reach('sg13g2_buf_4')
    # A slower input shortens the reach
    assert model.reach('sg13g2_o21ai_1', 0.8) < model.reach('sg13g2_o21ai_1', 0.2)


def test_xor_beyond_drive_reach_is_not_taken():
    # An xor2 450 um from the boundary driver, within the old fixed reach of
    # 500 um but beyond what the o21ai_1 drives: the pair near is taken
    spares = group('near', 150, 100, ['nor2', 'a21oi', 'nand2']) + group('far', 100, 550, ['xor2', 'xnor2'])
    stage = choose(xor_change(), xor_site(spares))
    assert 'spare_far_xor2_0' not in stage.used
    assert stage.forms['flip'][0] == 'nor2+a21oi'


def register_change():
    return {
        'cells': [],
        'changed_registers': [],
        'new_registers': [{'name': 'n', 'kind': 'sdfrbpq', 'sibling': 's', 'pins': {'D': 'a', 'Q': 'q'}}],
        'boundary': {'a': ['net', 'a']},
    }


def test_register_takes_a_spare_flop_of_its_branch():
    # The nearest spare flop is on another branch; the register takes the
    # one of its own branch
    spares = [spare('slice', 'sdfrbpq', 0, 110, 100, 'slice_gate'), spare('root', 'sdfrbpq', 0, 600, 100, 'clk_pix')]
    site = {'spares': spares, 'keys': {'a': driver('sg13g2_inv_1', 100, 100)}, 'registers': {},
            'branches': {'n': 'clk_pix'}}
    stage = choose(register_change(), site)
    assert stage.taken['n'] == ['spare_root_sdfrbpq_0']


def test_register_refused_without_a_flop_of_its_branch():
    spares = [spare('slice', 'sdfrbpq', 0, 110, 100, 'slice_gate')]
    site = {'spares': spares, 'keys': {'a': driver('sg13g2_inv_1', 100, 100)}, 'registers': {},
            'branches': {'n': 'clk_pix'}}
    with pytest.raises(eco_spares.Refused, match='no free spare flop on clk_pix'):
        choose(register_change(), site)


def seed_site():
    spares = group('near', 150, 100, ['xnor2', 'inv', 'nand2', 'nor2', 'a21oi']) + \
        group('far', 100, 700, ['xor2', 'nand2'])
    return xor_site(spares)


def test_seed_is_followed():
    stage = choose(xor_change(), seed_site(), [(1, ['flip', 'spare_near_nor2_0', 'spare_near_a21oi_0'])])
    assert stage.forms['flip'][0] == 'nor2+a21oi'
    assert_xor_function(stage)


@pytest.mark.parametrize('entry, message', [
    (['flip', 'spare_near_nand2_0'], 'is no form of xor2'),
    (['enable', 'spare_near_xnor2_0'], 'is a xnor2, and enable is a nand2'),
    (['flip', 'spare_gone_xor2_0'], 'is no free spare'),
    (['flip', 'spare_far_xor2_0'], 'beyond the reach'),
    (['other', 'spare_near_nand2_0'], 'is no object of the change'),
])
def test_seed_entry_refused(entry, message):
    with pytest.raises(eco_spares.Refused, match=message):
        choose(xor_change(), seed_site(), [(1, entry)])


def test_seed_spare_taken_twice_refused():
    with pytest.raises(eco_spares.Refused, match='already taken'):
        choose(xor_change(), seed_site(), [(1, ['flip', 'spare_near_xnor2_0']), (2, ['enable', 'spare_near_xnor2_0'])])


def test_seed_transition_refused():
    # A nand2 seeded beside its 60 registers is within every reach, but it
    # cannot drive their load within the margin
    change = long_change()
    change['changed_registers'] = [{'name': f'r{index}', 'pins': {'D': 'd'}} for index in range(60)]
    site = long_site(group('west', 105, 110, ['nand2']) + group('mid', 150, 100, ['nand2']))
    site['registers'] = {f'r{index}': {'master': 'sg13g2_sdfrbpq_1', 'point': [160, 100], 'slack': 1.0}
                         for index in range(60)}
    with pytest.raises(eco_spares.Refused, match='net d of gate is estimated at'):
        choose(change, site, [(1, ['gate', 'spare_mid_nand2_0'])])


def test_seed_inverted_form_without_an_inverter_refused():
    # The xnor2 form of an XOR needs one operand inverted, and the layout
    # has no spare inverter left to give it
    spares = group('near', 150, 100, ['xnor2', 'nand2'])
    with pytest.raises(eco_spares.Refused, match='no spare inverter'):
        choose(xor_change(), xor_site(spares), [(1, ['flip', 'spare_near_xnor2_0'])])


def test_seed_pair_of_two_groups_refused():
    spares = group('g1', 150, 100, ['nor2', 'nand2']) + group('g2', 160, 130, ['a21oi'])
    with pytest.raises(eco_spares.Refused, match='not of one group'):
        choose(xor_change(), xor_site(spares), [(1, ['flip', 'spare_g1_nor2_0', 'spare_g2_a21oi_0'])])


def test_seed_beyond_a_fixed_driver_refused():
    # The xor2 stands 300 um from the o21ai_1 that drives its operand p,
    # beyond that driver's reach though within its own of the place
    # estimated for it
    spares = group('far', 100, 400, ['xor2', 'nand2', 'buf'])
    with pytest.raises(eco_spares.Refused, match='beyond the reach of a fixed driver'):
        choose(xor_change(), xor_site(spares), [(1, ['flip', 'spare_far_xor2_0'])])


def test_seed_register_beyond_reach_refused():
    spares = [spare('root', 'sdfrbpq', 0, 3000, 1500, 'clk_pix'), spare('root', 'buf', 0, 110, 100)]
    site = {'spares': spares, 'keys': {'a': driver('sg13g2_inv_1', 100, 100)}, 'registers': {},
            'branches': {'n': 'clk_pix'}}
    with pytest.raises(eco_spares.Refused, match='beyond the reach'):
        choose(register_change(), site, [(1, ['n', 'spare_root_sdfrbpq_0'])])


def test_seed_object_named_twice_refused():
    with pytest.raises(eco_spares.Refused, match='seeded twice'):
        choose(xor_change(), seed_site(), [(1, ['flip', 'spare_near_xnor2_0']),
                                           (2, ['flip', 'spare_near_nor2_0', 'spare_near_a21oi_0'])])


def test_seed_object_made_by_the_choice_refused():
    with pytest.raises(eco_spares.Refused, match='is no object of the change'):
        choose(xor_change(), seed_site(), [(1, ['flip', 'spare_near_xnor2_0']), (2, ['flip_polarity', 'spare_near_inv_0'])])


def test_polarity_inverter_in_each_group():
    # Two XORs of the same enable, each nearest an xnor2 of its own group:
    # each group gets an inverter of its own, so no inverted enable crosses
    # between the groups
    change = xor_change()
    change['cells'].append({'name': 'flop', 'master': 'sg13g2_xor2_1', 'kind': 'xor2', 'pins': {'A': 'q', 'B': 'e', 'X': 'f'},
                            'outputs': ['X']})
    change['changed_registers'].append({'name': 's', 'pins': {'D': 'f'}})
    change['boundary']['q'] = ['net', 'q']
    spares = group('west', 150, 100, ['xnor2', 'inv', 'inv', 'nand2']) + group('east', 550, 100, ['xnor2', 'inv'])
    spares[2]['name'] = 'spare_west_inv_1'
    site = xor_site(spares)
    site['keys']['q'] = driver('sg13g2_o21ai_1', 500, 100)
    site['registers']['s'] = {'master': 'sg13g2_sdfrbpq_1', 'point': [502, 100], 'slack': 1.0}
    stage = choose(change, site)
    inverters = [cell for cell in stage.cells.values() if cell.get('group')]
    assert sorted(cell['group'] for cell in inverters) == ['east', 'west']
    for cell in inverters:
        assert stage.spares[stage.taken[cell['name']][0]]['group'] == cell['group']


def test_flop_pins_have_their_capacitance():
    # The scan model inside a flop's Liberty names the pins again without a
    # capacitance, which must not hide the real one
    cells = eco_spares.read_drive(LIBERTY, {'sg13g2_sdfrbpq_1'})
    assert cells['sg13g2_sdfrbpq_1'].inputs['D'] > 0.001


def test_new_register_keeps_its_scan_load():
    spares = [spare('root', 'sdfrbpq', 0, 110, 100, 'clk_pix')]
    spares[0]['q_net'] = 'spare_root_sdfrbpq_0_scan'
    spares[0]['loads'] = [{'inst': 'next_flop', 'master': 'sg13g2_sdfrbpq_1', 'pin': 'SCD', 'point': [600, 100]}]
    site = {'spares': spares, 'keys': {'a': driver('sg13g2_inv_1', 100, 100)}, 'registers': {},
            'branches': {'n': 'clk_pix'}}
    stage = choose(register_change(), site)
    nets, slews = stage.estimate_nets()
    assert [load[0] for load in nets['q'][2]] == ['next_flop']


def test_other_cells_within_reach_of_their_drivers():
    # The nand2 nearest the place estimated for the gate stands beyond the
    # o21ai_1 drivers' reach; the one within it is taken, with a buffer
    spares = group('near', 250, 100, ['nand2', 'buf']) + group('mid', 800, 100, ['nand2'])
    site = long_site(spares)
    site['keys'] = {'a': driver('sg13g2_o21ai_1', 100, 100), 'b': driver('sg13g2_o21ai_1', 110, 100)}
    stage = choose(long_change(), site)
    assert stage.taken['gate'] == ['spare_near_nand2_0']


def test_seed_beyond_its_own_reach_refused():
    # A spare flop 1,000 um from the register's place: its buf_4 driver
    # reaches it, but the flop itself does not reach that far
    spares = [spare('root', 'sdfrbpq', 0, 1100, 100, 'clk_pix'), spare('root', 'buf', 0, 110, 100)]
    site = {'spares': spares, 'keys': {'a': driver('sg13g2_buf_4', 100, 100)}, 'registers': {},
            'branches': {'n': 'clk_pix'}}
    with pytest.raises(eco_spares.Refused, match=r'is 1000\.0 um from n, beyond the reach of'):
        choose(register_change(), site, [(1, ['n', 'spare_root_sdfrbpq_0'])])
