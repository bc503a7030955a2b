Wrasse-PMV integration notes
============================

Wrasse-PMV is hardened flat as one block, ``wrasse_pmv``, in IHP SG13G2. Its outline is 2,918.16 x 1,459.08 um. It uses Metal1 to TopMetal1 and draws no TopMetal2. It has two supplies, ``VDD_AON`` for the always-on domain
``PD_AON`` and ``VDD_SW`` for the switched domain ``PD_SW``, and a shared ``VSS``. The board's load switch cuts ``VDD_SW``, and
the block has no power switch of its own. The ports, registers and protocols are in the Wrasse-PMV interface document, and the
design behind them is in the Wrasse-PMV specification. These notes give what you need to place the block on the chip and the
board.

Views
-----

``make views`` builds every view from the block's final routed database into ``build/views``, each corner of the Liberty and
SPEF views in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - View
     - Contents
     - Variants
   * - GDS
     - full layout, Metal1 to TopMetal1
     - one
   * - LEF
     - outline, signal pins, supply pins on TopMetal1, obstructions on Metal1 to TopMetal1
     - one
   * - Liberty
     - timing model of the block, written by OpenSTA with the 5% derates in its tables, one table for each arc
     - both power states (``func`` with both rails on, ``func_off`` with ``VDD_SW`` off), each at the slow, typical and fast
       corner
   * - netlist
     - final Verilog netlist with scan chains, clamps and input gates, without fill cells
     - without supply pins, for simulation with the kit's models, and with ``VDD_AON``, ``VDD_SW`` and ``VSS`` on every cell,
       for LVS
   * - SPEF
     - parasitics extracted with the kit's nominal rules, with the capacitance scaled by 1.12 and 0.88 for the slow and fast
       corners and the resistance left nominal
     - slow, typical, fast
   * - SDC
     - constraints of the block
     - ``func``, ``func_off``, ``shift``
   * - UPF
     - supplies, power domains, power states and isolation
     - one

``make check-views`` reads every view back and compares it with the final database. Each Liberty model is placed alone in an
empty top and timed against flat timing of the block with the same SPEF and the same mode's constraints, and every setup, hold
and late clock-to-output arc must agree within 0.010 ns. Two limits apply. The models carry the late clock-to-output arc only,
so their early arrival at the outputs is later than flat timing (by up to 1.43 ns at the slow corner on the second pass's database, worst on ``scan_out``),
and a hold check at the chip against an output of the block is optimistic. ``rst_pix_n``, ``rst_ahb_n``, ``pwr_sw_ack`` and
``pwr_sw_req`` are bounded by ``set_max_delay`` and are not compared. Every signal pin names ``VDD_AON`` and ``VSS`` as its
supplies.

The corners are slow (1.08 V, 125 C) with 5% on-chip variation, typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit
characterizes the SRAMs' fast view at 1.32 V and -55 C, and that view stands in the block's fast corner.

Supplies and taps
-----------------

Every supply enters on TopMetal1 pins at fixed fractions of the block's width, measured from its west edge, on both the north and
the south edge. Each pin is the end of a trunk of two 19 um TopMetal1 lines 2 um apart (40 um overall), which runs to the pin of
the same net on the opposite edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 30 28

   * - Net
     - Domain
     - Tap fractions
     - Tap centres (um)
     - Search-phase current (estimate)
   * - ``VSS``
     - both
     - 1/8, 7/8
     - 364.8, 2,553.4
     - 93 mA
   * - ``VDD_AON``
     - ``PD_AON``
     - 1/4, 3/4
     - 729.5, 2,188.6
     - 8 mA
   * - ``VDD_SW``
     - ``PD_SW``
     - 3/8, 5/8
     - 1,094.3, 1,823.8
     - 85 mA

Both rails are at the same nominal 1.20 V. Neighbouring taps of different nets are about 365 um apart.

TopMetal2 belongs to the chip. Connect each tap from a TopMetal2 line of the chip's grid through TopVia2. Between TopMetal2 lines,
the kit's TM2.bR rule asks for 5 um wherever one of the lines is wider than 5 um and the two run side by side for more than 50 um.
This holds for the chip's straps and rings over and around the block as well, and the block cannot check it, since it draws no
TopMetal2.

The block's static drop limit is 2% per rail at 1.25 times search-phase power, which is 1.6% (19.2 mV at 1.20 V) at search-phase
power, measured from its TopMetal1 pins. The drop of the chip's own grid up to the taps adds to it, so budget the chip's share
separately.

Power states
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - State
     - ``VDD_AON``
     - ``VDD_SW``
     - What is valid
   * - ON
     - on
     - on
     - Every port and register. Template and feature accesses are served, and windows are checked once the tables are loaded.
   * - SW_OFF
     - on
     - off
     - Pixel input and its framing checks, every verdict on time (unchecked, with the coarse rotation), every register.
       Template and feature accesses end with ERROR. Scan is not possible.
   * - OFF
     - off
     - off
     - Nothing. Hold every input at 0, so that no current flows into the unpowered rail.

The ``func`` Liberty view and SDC describe ON, and ``func_off`` describes SW_OFF, in which only the always-on paths and the
clamped outputs of the switched domain are timed.

Board obligations
-----------------

The block asks for ``VDD_SW`` with ``pwr_sw_req`` and the board answers with ``pwr_sw_ack``, which the block takes as
asynchronous. The board must:

- keep ``VDD_AON`` on whenever the block is in use;
- raise ``pwr_sw_ack`` only while ``pwr_sw_req`` is 1 and ``VDD_SW`` is in its range;
- keep ``VDD_SW`` in its range while ``pwr_sw_ack`` is 1, and for at least 100 ns after it drops ``pwr_sw_ack``;
- after ``pwr_sw_req`` falls, drop ``pwr_sw_ack`` and only then cut ``VDD_SW``, at least 100 ns later;
- if it has to cut ``VDD_SW`` without a request, drop ``pwr_sw_ack`` at least 100 ns before ``VDD_SW`` leaves its range;
- keep ``VDD_SW`` on while ``test_mode`` is 1, since the block then holds ``pwr_sw_req`` at 1 and its switched domain on.

.. list-table:: Power sequence seen from the board (``clk_pix`` edges)
   :header-rows: 1
   :widths: 16 48 36

   * - Step
     - Block
     - Board
   * - power-up
     - raises ``pwr_sw_req`` once ``pwr_sw_ack`` reads 0
     - brings ``VDD_SW`` into range, then raises ``pwr_sw_ack``
   * -
     - opens the switched clock on the third edge after the acknowledge, releases the switched reset 16 cycles later and opens
       isolation 2 cycles after that
     - keeps ``VDD_SW`` in range
   * - power-down
     - closes isolation, then asserts the switched reset with the switched clock's last pulse, then closes the input gates, then
       drops ``pwr_sw_req``, on four successive edges
     - drops ``pwr_sw_ack``, then cuts ``VDD_SW`` at least 100 ns later
   * - board fault
     - closes isolation and flags the fault on the third edge after ``pwr_sw_ack`` falls (24 ns at most), gates every input of
       the switched domain to 0 by the fifth (40 ns at most), then drops ``pwr_sw_req``. ``STATUS.POWER_FAULT`` reads 1 two to
       three ``clk_ahb`` cycles after the third edge
     - keeps ``VDD_SW`` in range for at least 100 ns after the fall

A pixel reset also drops ``pwr_sw_req``, and the board then powers ``VDD_SW`` down as in a power-down. After every power-up,
software reloads the template and feature tables before windows are checked again.

UPF
---

The block's UPF (``upf/wrasse_pmv.upf``) holds:

- the supply ports and nets ``VDD_AON``, ``VDD_SW`` and ``VSS``;
- ``PD_AON``, the top with every cell outside ``u_sw``, on ``VDD_AON`` and ``VSS``;
- ``PD_SW``, the instance ``u_sw`` with its 15 SRAMs, on ``VDD_SW`` and ``VSS``, with the SRAMs' ``VDD`` and ``VDDARRAY`` pins on
  ``VDD_SW`` and their ``VSS`` pins on ``VSS``;
- the supply states, ``VDD_AON`` on at 1.20 V and ``VDD_SW`` on at 1.20 V or off, and a power state table with ON and SW_OFF;
- isolation of every output of ``PD_SW`` with a clamp value of 0, placed in ``PD_AON`` and enabled by the power controller's
  isolation enable;
- gating of every input of ``PD_SW`` to 0 on the ``PD_AON`` side while the domain is off, enabled with the switched clock.

The clamps and input gates are ordinary AND gates in the RTL (``u_isolation``). The UPF states the strategy that they implement,
so that a UPF-aware tool accepts them and inserts no cells of its own. There is no power switch, since the board's load switch
cuts ``VDD_SW``, no retention, and no level shifter, since both rails run at the same voltage.

Timing at the ports
-------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 24 14 22 22

   * - Clock
     - Modes
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_pix``
     - ``func``, ``func_off``
     - 8 ns
     - 0.24 ns
     - 0.05 ns
   * - ``clk_ahb``
     - ``func``, ``func_off``
     - 10 ns
     - 0.30 ns
     - 0.05 ns
   * - both
     - ``shift``
     - 40 ns
     - 0.30 ns
     - 0.05 ns

``clk_pix`` and ``clk_ahb`` are asynchronous to each other. In ``shift`` both run at 25 MHz through the same ports.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 22 14 23 23

   * - Interface
     - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - pixel input
     - ``pix_*``
     - ``clk_pix``
     - 0.0, 3.2 ns
     -
   * - verdict
     - ``vrd_*``
     - ``clk_pix``
     -
     - 0.0, 4.0 ns
   * - AHB-Lite
     - ``ahb_*``
     - ``clk_ahb``
     - 0.0, 4.5 ns
     - 0.0, 4.5 ns
   * - power control
     - ``pwr_sw_req``, ``pwr_sw_ack``
     - none
     - asynchronous, synchronized in the block
     - register output
   * - test
     - ``test_mode``, ``scan_en``
     - none
     - static, held by case analysis
     -
   * - scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - both, 40 ns
     - ``shift`` only
     - ``shift`` only

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. The budgets count from the mean arrival of the clock at the
block's port registers, so the block's insertion delay from its clock pin to those registers, which is in the Liberty views, is
for the chip to balance. Every output leaves a register. The AHB-Lite slave takes ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``,
``ahb_hwrite`` and the decoded address region straight into its ``ahb_hreadyout`` and ``ahb_hresp`` registers, which leaves
10 - 4.5 - 0.30 - about 0.3 (flop setup) = about 4.9 ns for that decode inside the block.

Resets
------

``rst_pix_n`` and ``rst_ahb_n`` are asserted asynchronously and active low. Their minimum lengths (64 ns and 40 ns) and effects
are in the interface document. While ``rst_ahb_n`` holds the slave in reset, ``ahb_hreadyout`` is 0 with an OKAY response, and the
two cycles after the release give the two-cycle ERROR, so that a transfer caught by the reset ends with ERROR. This departs from the AMBA rule
that a slave drives HREADYOUT high during reset. If the fabric's reset is not ``rst_ahb_n``, a transfer to the block during its
reset waits until the release and then ends with ERROR, and a protocol checker on the fabric will report the reset cycles.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 0 shifts on ``clk_ahb`` and chains 1 to 7 on
``clk_pix``, with ``test_mode`` and ``scan_en`` at 1 and both clocks at 40 ns. Chains 3 to 7 lie in the switched domain, so
``VDD_SW`` must be on.
