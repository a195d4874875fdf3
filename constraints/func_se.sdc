# Functional mode of the single-engine derivative at 136.5 MHz (650 MHz x 21/100). Its setup
# margin is 3% of its own period; every other constraint is the functional one.
set core_period 7.326
set core_setup_uncertainty 0.21978
set crossing_bound 7.3
source [file join [file dirname [file normalize [info script]]] func.sdc]
