# Cells of the base that flow/eco/eco1_slice.tcl removed or replaced, written by that script

[frozen]
except = [
  "_12457_",
  "_12460_",
  "_12463_",
  "_12466_",
  "_12469_",
  "_12472_",
  "_12475_",
  "_12478_",
  "_12481_",
  "_12484_",
  "_12487_",
  "_12490_",
  "_12493_",
  "_12496_",
  "_12499_",
  "_12502_",
  "_12505_",
  "_12508_",
  "_12511_",
  "_12514_",
  "_12517_",
  "_12520_",
  "_12523_",
  "_12526_",
  "_12529_",
  "_12532_",
  "_12535_",
  "_12538_",
  "_12541_",
  "_12544_",
  "_12547_",
  "_23844_",
]
reason = "ECO 1 reconnects the 96 magnitude inputs of the stage 7 output registers to the offset logic, and these cells drove nothing else"
