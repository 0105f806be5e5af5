source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(LAYOUT_DEF)
write_verilog $env(LAYOUT_NETLIST)
