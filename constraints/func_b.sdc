# Functional mode of passband_emulator, revision B: the 162.5 MHz grade (650 MHz / 4). The clock,
# its setup margin of 3% and the crossing bound of one core period are the grade's; every other
# constraint is the functional one.
set core_period 6.1538
set core_setup_uncertainty 0.18462
set crossing_bound 6.1
source [file join [file dirname [file normalize [info script]]] func.sdc]
