# Routed ECO settings

# Margins of the ECO's repair. The ECO routes only the nets that it changes,
# and their new routes move their slacks from the repair's estimate. In the
# second pass, when it routed every net again, wider margins (0.4 ns of setup
# and 20% of slew) changed more cells and left -1.11 ns, so the margins stay
# small.
set ::flow(eco_setup_margin) 0.05
set ::flow(eco_slew_margin) 0
# Antenna margin on the routed nets before the ECO: at 30%, 19 nets broke the
# rule on the new routes of the second pass
set ::flow(eco_antenna_margin) 60
# Smallest change of an SRAM clock that the ECO makes to balance its slacks,
# and the setup slack that it leaves at the registers that the SRAM feeds
set ::flow(sram_skew_step) 0.05
set ::flow(sram_output_margin) 0.1
