# SRAM pin diodes

source flow/macro_diodes.tcl
place_macro_pin_diodes
