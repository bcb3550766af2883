# Coverage exclusions of the lane, each with its reason
# None: every line and branch that the runs leave unreached can be reached from an input (runs/coverage.rst).
