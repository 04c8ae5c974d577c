# 16-lane derivative, functional mode constraints

# The derivative has release 1.x's ports, clocks and budgets.
source [file join [file dirname [info script]] cjt_reconstructor_func.sdc]
