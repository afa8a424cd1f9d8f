# Cells removed from the base by flow/eco/eco1_slice.tcl, written by that script

[frozen]
except = [
  "_12440_",
  "_12443_",
  "_12446_",
  "_12449_",
  "_12452_",
  "_12455_",
  "_12458_",
  "_12461_",
  "_12464_",
  "_12467_",
  "_12470_",
  "_12473_",
  "_12476_",
  "_12479_",
  "_12482_",
  "_12485_",
  "_12488_",
  "_12491_",
  "_12494_",
  "_12497_",
  "_12500_",
  "_12503_",
  "_12506_",
  "_12509_",
  "_12512_",
  "_12515_",
  "_12518_",
  "_12521_",
  "_12524_",
  "_12527_",
  "_12530_",
  "_23809_",
  "place2273",
  "place2274",
]
reason = "ECO 1 reconnects the 96 magnitude inputs of the stage 7 output registers to the offset logic, and these cells drove nothing else"
