# ---------------------------------------------------------------------------
# shift.sdc  900 MHz grade: scan shift mode, both clocks at 100 MHz
# ---------------------------------------------------------------------------

# Scan shift runs both clocks at 100 MHz in every grade, so the grade's shift
# mode is release 1.0's.
source [file join [file dirname [info script]] .. shift.sdc]
