# error report acknowledge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.flags_taken"]
reason = "acknowledge of the four-phase error report: the pclk side raises flags_taken when it takes the report on error_flags and drops it once the synchronized flags are all low, and the clk side sees it through fce_sync u_status.u_taken_sync before it clears the flags or offers the next report"

# the entries for u_status.error_flags (synchroniser) and u_status.error_address (qualified) keep
# their names and stand as they are: error_address now changes only at an offer and holds until
# flags_taken has returned, and ERROR_ADDR still loads it under a clock gate opened by the
# synchronized flags
