# ---------------------------------------------------------------------------
# bist.sdc  900 MHz grade: memory BIST mode, both clocks at speed
# ---------------------------------------------------------------------------

# core_clk at 1.111 ns. Uncertainties, derates, port budgets in ps, driver,
# load and every exception with its reason are release 1.0's, in the file
# read below.
set core_period 1111
source [file join [file dirname [info script]] .. bist.sdc]
