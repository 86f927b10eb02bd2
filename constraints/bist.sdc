# Memory BIST mode

# BIST runs on the functional clocks and pins, so its constraints are the
# functional mode's.
source [file join [file dirname [info script]] func.sdc]
