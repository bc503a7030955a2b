# Scan settings

# Scan chains: index, domain, clock
set ::flow(scan_cell) sg13g2_sdfrbpq_1
set ::flow(scan_chains) {
  0 aon clk_ahb
  1 aon clk_pix
  2 aon clk_pix
  3 sw clk_pix
  4 sw clk_pix
  5 sw clk_pix
  6 sw clk_pix
  7 sw clk_pix
}
