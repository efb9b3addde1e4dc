# Faults of the project's own checks
