# Review findings planted as faults on the patched copy
