# Scan shift mode of passband_emulator, revision B: the shift clocks of every revision, with the
# crossings bounded as in the 162.5 MHz functional mode.
set crossing_bound 6.1
source [file join [file dirname [file normalize [info script]]] shift.sdc]
