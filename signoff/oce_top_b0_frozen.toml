# Cells of the base that flow/eco/eco2_insert.tcl removed or replaced, written by that script

[frozen]
except = [
  "_35526_",
  "_35527_",
  "_35528_",
  "scheduler.arbiter.last_recovery*",
  "scheduler.arbiter.recovery_wait*",
  "wire26831",
  "wire26832",
  "wire26885",
  "wire26886",
]
reason = "ECO 2 replaces the arbiter's flop last_recovery by the 4-bit counter recovery_wait on last_recovery's clock net and in its place in the scan chain, and removes the gates and repeaters that fed last_recovery alone"
