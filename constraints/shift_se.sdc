# Scan shift mode of the single-engine derivative: the shift clocks of every revision, with the
# crossings bounded as in its functional mode.
set crossing_bound 7.3
source [file join [file dirname [file normalize [info script]]] shift.sdc]
