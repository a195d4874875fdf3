# Functional mode of passband_emulator at 136.5 MHz, the clock that the timing ECO closes. Every
# other constraint is the 130 MHz one; the setup margin stays at 3% of 7.692 ns.
set core_period 7.326
source [file join [file dirname [file normalize [info script]]] func.sdc]
