# Routed ECO settings

# Margins of the ECO's repair. The ECO routes only the nets that it changes,
# and their new routes move their slacks from the repair's estimate. In the
# second pass, when it routed every net again, wider margins (0.4 ns of setup
# and 20% of slew) changed more cells and left -1.11 ns. With the routes kept
# (run 3f), each round met +0.062 ns on its estimate at a 0.05 ns margin and
# its routed nets then lost 0.11 to 0.15 ns, so the setup margin is that loss.
set ::flow(eco_setup_margin) 0.15
set ::flow(eco_slew_margin) 0
# Antenna margin on the routed nets before the ECO: at 30%, 19 nets broke the
# rule on the new routes of the second pass
set ::flow(eco_antenna_margin) 60
# Passes of antenna repair and routing on each round's new routes, each pass
# routing the nets that got a diode
set ::flow(eco_antenna_passes) 3
# Smallest change of an SRAM clock that the ECO makes to balance its slacks,
# and the setup slack that it leaves at the registers that the SRAM feeds
set ::flow(sram_skew_step) 0.05
set ::flow(sram_output_margin) 0.1
# Band of SRAM clock lead, before the mean arrival of the switched registers
# at the slow corner, that the ECO brings each SRAM into on the extracted
# routes: the specification's 0 to 0.45 ns, with the low end raised by the
# error of a step estimated without the new wire
set ::flow(sram_lead_low) 0.15
set ::flow(sram_lead_high) 0.45
# Setup slack that a lead step leaves at the SRAM's inputs, on the extracted
# routes and ahead of the setup repair. In run 3f window bank 6 was clocked
# 0.02 ns after the registers with 0.39 ns of input slack, and its one step of
# 0.35 ns was barred by the tree's 0.1 ns margin.
set ::flow(eco_sram_input_margin) 0.0
