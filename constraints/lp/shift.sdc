# The shift clock and the tester's budgets are those of the 800 MHz part.
source [file join [file dirname [info script]] .. shift.sdc]
