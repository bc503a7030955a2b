# One side of the netlist difference, flattened for the comparison

set out $::env(DIFF_OUT)
yosys read_liberty -ignore_miss_func $::env(DIFF_CELLS)
foreach library $::env(DIFF_MACROS) {
  yosys read_liberty -lib $library
}

# The clock gate has no function in Liberty, so it stands as a black box
set stub [open $out/clock_gate.v w]
puts $stub "(* blackbox *) module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule"
close $stub
yosys read_verilog $out/clock_gate.v
yosys read_verilog $::env(DIFF_NETLIST)
yosys hierarchy -top wrasse_pmv
yosys flatten
yosys opt_clean

# Cut the SRAMs and the clock gate out, so that their outputs become inputs of both sides
yosys delete t:RM_IHPSG13_* t:sg13g2_slgcp_1
yosys setundef -undriven -expose

# Match only named nets: register outputs, ports and the nets cut above
yosys rename -hide w:_* c:*
yosys rename wrasse_pmv $::env(DIFF_SIDE)
yosys write_rtlil $out/$::env(DIFF_SIDE).il
