# Database to DEF or Verilog, for the tools that cannot read the database
read_db $::env(DESIGN_ODB)
if {[info exists ::env(DESIGN_DEF)]} {
    write_def $::env(DESIGN_DEF)
}
if {[info exists ::env(DESIGN_VERILOG)]} {
    write_verilog $::env(DESIGN_VERILOG)
}
