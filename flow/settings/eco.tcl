# Routed ECO settings

# Margins of the ECO's repair. The ECO routes every net again, and the new
# routes move the slacks from the repair's estimate (-0.19 ns at the worst
# endpoint in the second pass). Wider margins, 0.4 ns of setup and 20% of slew,
# made the repair change more cells, and their new routes left -1.11 ns, so the
# margins stay small.
set ::flow(eco_setup_margin) 0.05
set ::flow(eco_slew_margin) 0
# Antenna margin on the routed nets before the ECO routes them all again: with
# 30% there, 19 nets broke the rule on the new routes of the second pass
set ::flow(eco_antenna_margin) 60
# Smallest change of an SRAM clock that the ECO makes to balance its slacks,
# and the setup slack that it leaves at the registers that the SRAM feeds
set ::flow(sram_skew_step) 0.05
set ::flow(sram_output_margin) 0.1
