Wrasse-PMV specification
========================

Wrasse-PMV is the polarity and mark verifier of one placement head. It takes a 192 x 128 gradient window that the upstream
locator has centred on a part, finds the part's rotation and position by scoring an edge template, resolves its polarity from
asymmetric features, and returns a 64-bit verdict exactly 6,400 ``clk_pix`` cycles after the window's last beat. The block is
hardened flat in IHP SG13G2 at 125 MHz as one level, ``wrasse_pmv``, with an always-on domain ``PD_AON`` and a switched domain
``PD_SW`` that the board cuts while unpolarized parts are placed. The ports, registers and the rules that you see at them are in
the Wrasse-PMV interface document. This document describes how the block computes its verdict and how it is built.

Figures marked "estimate" rest on unit estimates or on the kit's Liberty models of the SRAMs, not on a run of the flow.

Function
--------

A check runs in four steps:

1. The input stage maps each pixel to a 6-bit direction and a 2-bit magnitude class, writes it into the window memory and counts
   it in a 64-bin direction histogram.
2. The histogram is folded four ways, since a rectangular part shows the same edge directions every quarter turn. The peak of the
   16 folded bins is the coarse rotation c, the part's rotation modulo 90 degrees in steps of 5.625 degrees.
3. The search scores the edge template at five template rotations (c-2 to c+2, modulo 16), nine row offsets (-4 to +4) and
   32 column offsets (-16 to +15). The best candidate and a runner-up outside its neighbourhood are kept.
4. The polarity resolver scores the feature points of the best rotation at the best position under four quarter-turn
   hypotheses. The best hypothesis gives the polarity.

Magnitude class
~~~~~~~~~~~~~~~

The class of a pixel with magnitude m is the number of thresholds of ``MAG_THRESH`` that it reaches::

    class = (m >= T1) + (m >= T2) + (m >= T3)

A pixel of class 0 is not an edge. The window memory holds each pixel as one byte, the direction in bits 5:0 and the class in
bits 7:6.

Histogram
~~~~~~~~~

Every pixel of class 1 or more adds 1 to bin ``dir`` of 64 bins of 15 bits, two pixels a cycle. A window has 24,576 pixels, so a
bin never overflows. Bin k of the folded histogram is ``h[k] + h[k+16] + h[k+32] + h[k+48]`` for k = 0 to 15. The coarse rotation
is the lowest k whose folded bin is largest. The histogram is cleared at each window's first beat.

Template points and scores
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge template points and feature points share one 32-bit format.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``dx``
     - x offset from the window centre, signed
   * - 15:8
     - ``dy``
     - y offset from the window centre, signed
   * - 21:16
     - ``dir``
     - expected edge direction
   * - 26:22
     - ``weight``
     - weight w, 0 to 31
   * - 31:27
     -
     - stored and read back, not used

The score of a point on a pixel depends on the pixel's class and on the circular distance d between the pixel's direction p and
the point's direction e, ``d = min((p - e) mod 64, (e - p) mod 64)``:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Pixel
     - d <= 1
     - d = 2
     - d >= 3
   * - class 2 or 3
     - w
     - w >> 1
     - 0
   * - class 1
     - w >> 1
     - w >> 2
     - 0
   * - class 0, or outside the window
     - 0
     - 0
     - 0

A point score is at most 31, so a pass of 128 points fits a 12-bit sum without saturation (128 x 31 = 3,968).

Search
~~~~~~

The search makes 45 passes, p = 0 to 44. Pass p uses template rotation ``r = (c + p / 9 - 2) mod 16`` and row offset
``oy = p mod 9 - 4``. Each pass sends the 128 points of rotation r to the lanes, one a cycle. Lane i (0 to ``LANES``-1) stands for
the column offset ``ox = i - LANES/2`` and adds the score of each point on the pixel at::

    x = 96 + dx + ox
    y = 64 + dy + oy

A pixel outside 0 <= x <= 191 and 0 <= y <= 127 scores 0. The lane's sum after 128 points is the score of candidate (r, ox, oy).

The best candidate is the one with the highest score. Of equal scores the first in search order wins, that is the lowest pass,
then the lowest lane. The runner-up score is the highest score among the candidates outside the best candidate's neighbourhood,
which are those with another rotation, or ``|oy - oy_best| > 1``, or ``|ox - ox_best| > 2``. The runner-up is needed because a
clean part scores within a few counts of the best at every neighbouring position, so the best score of all other candidates would
carry no information.

Polarity
~~~~~~~~

The polarity resolver reads the 32 feature points of the best rotation. For hypothesis q = 0 to 3, point (dx, dy, dir) is turned
by q quarter turns:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - q
     - dx\ :sub:`q`
     - dy\ :sub:`q`
     - dir\ :sub:`q`
   * - 0
     - dx
     - dy
     - dir
   * - 1
     - -dy
     - dx
     - (dir + 16) mod 64
   * - 2
     - -dx
     - -dy
     - (dir + 32) mod 64
   * - 3
     - dy
     - -dx
     - (dir + 48) mod 64

The point is scored as above on the pixel at ``x = 96 + ox_best + dx_q``, ``y = 64 + oy_best + dy_q``, with the same window
bounds. Each hypothesis sums 32 point scores into 10 bits (32 x 31 = 992). The polarity is the lowest q with the largest sum, and
the polarity margin is that sum minus the largest sum of the other three hypotheses. The verdict carries the margin saturated at
255, and the ``ambiguous`` flag compares the full margin with ``POLARITY.MIN_MARGIN``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Module
     - Domain
     - Clock
     - Function
   * - ``pmv_input_stage``
     - AON
     - ``clk_pix``
     - pixel registers, framing checks, magnitude class, window write packing
   * - ``pmv_histogram``
     - AON
     - ``clk_pix``
     - 64 bins, fold by four, peak
   * - ``pmv_output_stage``
     - AON
     - ``clk_pix``
     - pending verdicts and their 6,400-cycle deadlines, checked rule, verdict assembly
   * - ``pmv_power_control``
     - AON
     - ``clk_pix``
     - power sequence, isolation, input gates, switched reset, switched clock enable
   * - ``pmv_pixel_bridge``
     - AON
     - ``clk_pix``
     - pixel-side ends of the handshakes with ``clk_ahb``: memory requests, configuration, status, verdicts and
       the ``OVERRUN`` clear
   * - ``pmv_ahb_slave``
     - AON
     - ``clk_ahb``
     - AHB-Lite protocol, response timing, memory request handshake
   * - ``pmv_registers``
     - AON
     - ``clk_ahb``
     - control, status and configuration registers
   * - ``pmv_isolation``
     - AON
     - none
     - clamps on every output of ``u_sw``, gates on every input of it
   * - ``pmv_window_memory``
     - SW
     - ``clk_pix``
     - 12 window banks, write port, interleaved read addressing, band register
   * - ``pmv_template_memory``
     - SW
     - ``clk_pix``
     - 2 edge template banks, 1 feature bank, point registers, memory port for AHB accesses
   * - ``pmv_sequencer``
     - SW
     - ``clk_pix``
     - passes, template point reads, polarity phase, window addresses, band start and row test
   * - ``pmv_shifter``
     - SW
     - ``clk_pix``
     - aligns the 48-pixel band to the lanes in two stages and decodes the in-window lane mask
   * - ``pmv_lane``
     - SW
     - ``clk_pix``
     - point score and 12-bit accumulate, ``LANES`` copies
   * - ``pmv_reduction``
     - SW
     - ``clk_pix``
     - best candidate and runner-up
   * - ``pmv_polarity``
     - SW
     - ``clk_pix``
     - feature scores at the four quarter-turn hypotheses
   * - ``pmv_switched``
     - SW
     -
     - instance ``u_sw``, holds every SW unit

The wrappers ``pmv_sram_512x32``, ``pmv_sram_512x64``, ``pmv_clock_gate``, ``pmv_sync``, ``pmv_reset_sync`` and ``pmv_clamp`` hold
every SRAM, clock gate, synchronizer and clamp. ``LANES`` is a parameter of ``wrasse_pmv`` and ``pmv_switched`` (24 to 32,
default 32).

The lanes and the shifter follow the associative array described in "The hardware of DREAM-II, multi-module associative
processor". There a controller sends one word to every module of a one-dimensional array at once (section 3-3, the broadcast
transfer mode), and each module has a barrel shifter and a shift path to its neighbours (section 3-1). Here the sequencer sends
one template point to every lane at once, and the shifter rotates the band by whole banks and then by pixels, so that lane i
receives pixel ``x0 + i``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Macro
     - Organization
   * - ``u_sw.u_window.bank[0..11]``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - pixel x of row y in bank ``(x/4) mod 12``, address ``4y + x/48``, byte ``x mod 4``
   * - ``u_sw.u_template.edge_bank[0..1]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - rotation r, point k: bank ``r/8``, address ``64 (r mod 8) + k/2``, low half for even k
   * - ``u_sw.u_template.feature_bank``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - rotation r, point k: address ``32 r + k``

The two pixels of a beat share a bank word, so the input stage writes one bank a cycle with a 16-bit bit mask. A read of all 12
banks returns 48 adjacent pixels of one row starting at any multiple of 4 from 0 to 144. During the search only the 9 banks that
hold the ``LANES`` + 3 pixels that the lanes need are enabled. ``A_DLY`` is tied to 1 and the BIST port is tied off. Every
``A_DOUT`` is captured by a register with no logic in front of it.

Search pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Edge
     - Stage
     - Place
   * - 0
     - template bank samples the point address
     - channel 0
   * - 1
     - point register takes ``A_DOUT`` of both edge banks
     - channel 0, at the template pins
   * - 2
     - bank stage takes the band start, row and row test computed from the point register
     - channel 1, between the two bank rows
   * - 3
     - window banks sample the addresses and enables that each bank decodes from the bank stage
     - channel 1, at each bank's pins
   * - 4
     - band register (384 bits) takes ``A_DOUT``
     - channel 1, at each bank's pins
   * - 5
     - shifter stage 1, rotate by whole banks, decode the in-window lane mask
     - channel 1
   * - 6
     - shifter stage 2, select by pixel, code each lane's distance to the point's direction, lane pixel registers
     - channel 1
   * - 7
     - lane score and accumulator, 12 bits, in one cycle
     - channel 1

A point therefore takes 7 cycles from its template read to its accumulate, which is the most allowed. The template bank is read
every cycle and the point is selected by its index, so the odd point of a word is not held back a cycle.

The address stage computes, from the point register, the first pixel of lane 0 (``x0 = 96 - LANES/2 + dx``) and the row
(``y = 64 + dy + oy``), and tests the row, ``0 <= y <= 127``. The bank stage registers the three. Bank b then reads word group
``g = g0 + ((b - g0) mod 12)`` with ``g0 = floor(x0 / 4)``, at address ``4y + g/12``, and each bank decodes its enable and
address from the bank stage beside its own pins. The bank stage passes ``x0`` and the row test on with the band. The first stage
of the shifter decodes from them an in-window mask with one bit a lane, ``0 <= x0 + i <= 191`` and ``0 <= y <= 127``, which
travels on with the lane pixels, and a masked lane scores 0. Beyond the window edges a bank address wraps into another row, and
the mask is what keeps those pixels out.

The address path is split at the bank stage because one cycle held too little for the add, the bank compares and the wire from
channel 0 to the farthest bank. The lane compares follow in the shifter for the same reason. The lane pixel register holds each pixel's
class and its distance code, since the 6-bit add of the point's direction sits in the shifter's second stage. The lane's score
(two compares and a shift) then needs no register of its own and is summed in the accumulate cycle, which keeps 7 cycles from
template read to accumulate.

The data registers of the pipeline (bank and window stage, band, shifter and lane pixel registers) have no reset. A valid bit travels with each point and
is reset, and a lane accumulates only valid points.

A pass takes 128 point cycles, 7 cycles of fill and 1 cycle in which the reduction captures the lane sums, so 136 cycles. The
pipeline drains between passes because the lanes restart their sums.

Latency budget
~~~~~~~~~~~~~~

.. list-table:: Phases after the end mark
   :header-rows: 1
   :widths: 60 14 26

   * - Phase
     - Cycles
     - Cycles after the end mark
   * - input register, class map, last window write, histogram settle
     - 8
     - 0 to 8
   * - fold by four and peak
     - 8
     - 8 to 16
   * - search, 45 x (128 + 7 + 1)
     - 6,120
     - 16 to 6,136
   * - final reduction
     - 8
     - 6,136 to 6,144
   * - polarity, 4 x 32 + 8
     - 136
     - 6,144 to 6,280
   * - verdict assembly, isolation, output register
     - 8
     - 6,280 to 6,288
   * - the timer holds the verdict
     - 112
     - to 6,400

The search therefore runs from cycle 16 to cycle 6,136 after the end mark, and sends 5,760 template points to the lanes.

The output stage times every verdict from its end mark, so the phases only have to end by cycle 6,400. They take 6,288 cycles,
which leaves 112 cycles (1.75%). Because the pipeline fill recurs on every pass, a cycle added to a pass costs 45 cycles in all.
Two more cycles a pass (90) would still fit, and a third (135) would not. A cycle added to any other phase costs one cycle. The
fill cannot grow anyway, since 7 cycles from template read to accumulate is the limit.

Reduction
~~~~~~~~~

The reduction takes the ``LANES`` sums of each pass in its capture cycle and keeps:

- the best candidate so far (score, pass, lane);
- for every pass, the best score of the pass;
- the lane sums of the previous pass;
- the element-wise maximum of the lane sums over the best candidate's pass and its two neighbouring rows in the same rotation.

After the last pass the runner-up is the larger of the best score over the passes outside the best candidate's rotation or rows,
and the largest element of that maximum outside lanes ``lane_best - 2`` to ``lane_best + 2``. This gives the runner-up of the
search section exactly.

Crossings
---------

``clk_pix`` and ``clk_ahb`` are asynchronous. Crossings between them use four-phase level handshakes whose idle level is 0 on both
wires, so that a reset or a clamp on either side reads as idle and only an acknowledge of 1 completes a transfer. The request side
holds its data in registers without reset until the handshake is idle again, and the acknowledge side captures returned data in
always-on registers without reset before its acknowledge rises. The handshakes carry:

- template and feature accesses, from ``pmv_ahb_slave`` to ``pmv_pixel_bridge``, which checks the pixel-domain state and forwards
  the access to the memory port in ``u_sw``;
- the configuration set, from ``pmv_registers`` to ``pmv_pixel_bridge``, which holds it until a window's first beat;
- each verdict with its search cycle count, from ``pmv_pixel_bridge`` to ``pmv_registers``;
- each clear of ``STATUS.OVERRUN``, from ``pmv_registers`` to ``pmv_pixel_bridge``, which clears the flag in
  ``pmv_output_stage`` at the edge where it raises its acknowledge (the clearing edge).

The clear's handshake carries no data. Its request rises only when the previous round is idle, so a write of 1 that meets a round
in flight waits in ``pmv_registers`` for one more round. ``pmv_registers`` reads ``OVERRUN`` as 0 from the cycle that commits the
write until its synchronized acknowledge has fallen again. By then the synchronized flag has passed at least four ``clk_ahb``
edges since the clearing edge, so it holds the pixel domain's value from the clearing edge on, and a set at or after that edge is
not lost. In the output stage a set wins over the clear at the same edge. Either reset returns the handshake to idle as every
other handshake does. After ``rst_pix_n`` the pixel side answers a request that still stands with one more clear, at the third
``clk_pix`` edge after the pixel domain leaves reset. That clearing edge comes before any end mark after the reset can set
``OVERRUN``, since the earliest set is six ``clk_pix`` edges after ``PIX_READY`` rises. The reset has cleared ``OVERRUN`` itself,
so ``pmv_registers`` drops a queued clear, and does not queue a new write of 1, while its synchronized ``PIX_READY`` is 0.
``PIX_READY`` and ``OVERRUN`` are reset together and reach ``clk_ahb`` at most one edge apart, and a write masks the read in its
own cycle, so no read after a dropped write returns the 1 from before the reset. No clear from before the reset therefore reaches
an overrun after it. An end mark left unanswered after the pixel domain leaves reset sets ``OVERRUN``, which reads 1 once the
handshake is idle again. A round that ``rst_pix_n`` holds is idle again within 150 ns after ``rst_pix_n`` rises at the pin, at the
specified clock periods and counting a synchronizer that resolves late at every pass: the pixel domain leaves reset and raises the
acknowledge within six ``clk_pix`` edges (48 ns), ``pmv_registers`` drops its request at the fourth ``clk_ahb`` edge after that
(40 ns), the pixel side drops its acknowledge at the fourth ``clk_pix`` edge after that (32 ns), and ``pmv_registers`` sees it
fall at the third ``clk_ahb`` edge after that (30 ns). That is the 15th rising ``clk_ahb`` edge after ``rst_pix_n`` rises at the
latest, which the interface gives as cycle 15 after ``rst_pix_n`` rises.

Level synchronizers carry ``CTRL.POWER_ON`` and ``CTRL.TABLES_LOADED`` into ``clk_pix``, and the pixel domain's ready state,
the switched domain's state, ``CHECK_BUSY``, ``POWER_FAULT`` and ``OVERRUN`` into ``clk_ahb``, each from an AON register.
``pwr_sw_ack`` is synchronized into ``clk_pix``. A signal from ``PD_SW`` to a ``clk_ahb`` register passes the clamp first and the
synchronizer second. Every synchronizer has two stages.

One round of a handshake passes a two-stage synchronizer four times, twice on each side. With up to three ``clk_pix`` edges and
three ``clk_ahb`` edges a pass, a round takes at most about 110 ns. A configuration write that meets a copy in flight therefore
waits for that round and reaches the pixel domain about 150 ns after it completes, within the 200 ns that the interface gives.

The pixel domain's copy of the configuration takes the registers' reset values at ``rst_pix_n``. The registers send a new copy
after every write to ``MAG_THRESH``, ``ACCEPT`` or ``POLARITY``, after their own reset and whenever they see ``STATUS.PIX_READY``
rise. After either reset the pixel domain therefore holds the registers' values again within about 300 ns of the release, and a
window whose first beat comes earlier may use the reset values.

The bridge holds the verdict in flight to the registers and at most one waiting verdict. A newer verdict replaces the one that
waits, so the verdict registers always end at the last verdict. Verdicts come that close only when the sender breaks the pixel
protocol.

The pixel domain enables checks from a 0 to 1 change of ``TABLES_LOADED`` that it sees after the last switched reset, and clears
its own enable at every switched reset, at every closing of isolation and whenever it performs a template or feature write. A
write that it performs between a window's first beat and its end mark also marks that window unchecked. The registers clear
``TABLES_LOADED`` with the OKAY answer of a template or feature write. A ``CTRL`` write directly behind it can set the bit
again two ``clk_ahb`` cycles later, and those two cycles still span two ``clk_pix`` edges, so the pixel domain always sees the 0
before the next 1.

Power domains
-------------

``PD_AON`` (supply ``VDD_AON``) holds every unit outside ``u_sw``. ``PD_SW`` (supply ``VDD_SW``) holds ``u_sw`` with all 15 SRAMs.
The board's load switch cuts ``VDD_SW``, and the block has no power switch. ``VSS`` is shared. Both rails and ``VSS`` are
described in the block's UPF (``upf/wrasse_pmv.upf``).

Every output of ``u_sw`` is clamped to 0 by an AND gate in ``u_isolation``, placed in the ``aon`` region. Every input of ``u_sw``
is also gated to 0 on the AON side while the domain is off, so that no always-on driver feeds current into the cut rail through
the switched cells' protection and antenna diodes. The switched clock and reset then rest at 0. The clamps close with the
isolation enable. The switched clock gives its last pulse on the edge that asserts the switched reset, and the input gates
close on the next edge. At power-up the clock and the gates open on the same edge.

With the rail off, the output stage still times every verdict and sends it unchecked with the coarse rotation, because the input
stage, histogram and output stage are always on. A four-state simulation of the final netlist shows this: every cell placed in
``sw`` drives X, no output of the block may be unknown, and every net into ``u_sw`` must read 0 while the domain is off. Forcing
every cell placed in ``sw``, rather than the outputs of ``u_sw`` alone, also catches a buffer of the flow that landed in the wrong
region.

Power sequence
--------------

Software asks for the switched domain with ``CTRL.POWER_ON``, and ``pmv_power_control`` runs the sequence with the board over
``pwr_sw_req`` and ``pwr_sw_ack``. Edges below are rising edges of ``clk_pix``. The acknowledge passes a two-stage synchronizer,
so the controller acts on the third edge after a change of ``pwr_sw_ack``.

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - Step
     - Edge
     - Time
   * - **power-up**
     -
     -
   * - a write of 1 to ``CTRL.POWER_ON``, ``pwr_sw_req`` rises
     - fourth to sixth after the ``clk_ahb`` edge that ends the write's data phase
     - within 42 ns
   * - the board brings ``VDD_SW`` into range and raises ``pwr_sw_ack``
     -
     - the board's ramp
   * - switched clock and input gates open, switched reset held
     - A, the third after the rise
     -
   * - switched reset released
     - A + 16
     - 128 ns after A
   * - isolation opens, ``STATUS.SW_ON`` reads 1 two to three ``clk_ahb`` cycles later
     - A + 18
     - 144 ns after A
   * - software reloads 2,560 template and feature words and sets ``TABLES_LOADED``
     -
     - 150 us or more
   * - **power-down**
     -
     -
   * - isolation closes, the pixel domain's table enable clears
     - D, after a write of 0 to ``CTRL.POWER_ON`` the fourth to sixth after the ``clk_ahb`` edge that ends its data phase
     -
   * - switched reset asserted, last switched clock pulse
     - D + 1
     -
   * - input gates closed, with the switched clock already stopped
     - D + 2
     -
   * - ``pwr_sw_req`` dropped, then the controller waits for ``pwr_sw_ack`` = 0
     - D + 3
     -
   * - **board fault**
     -
     -
   * - ``pwr_sw_ack`` falls while ``pwr_sw_req`` stands
     - F
     - 0
   * - isolation closes, the controller's ``POWER_FAULT`` flag set
     - third after F
     - up to 24 ns
   * - switched reset asserted, last switched clock pulse
     - fourth
     - up to 32 ns
   * - input gates closed, with the switched clock already stopped
     - fifth
     - up to 40 ns
   * - ``pwr_sw_req`` dropped
     - sixth
     - up to 48 ns
   * - ``VDD_SW`` may leave its range
     -
     - 100 ns or later

After a board fault the domain is isolated within 24 ns and every input of ``u_sw`` is at 0 within 40 ns, so the 100 ns that the
board must hold ``VDD_SW`` leaves 60 ns of margin. After every reset the controller waits for the synchronized ``pwr_sw_ack`` to
read 0 before it raises ``pwr_sw_req``, so that a board that is still switching the rail off is never taken for one that has
switched it on. The reload takes at least 6 ``clk_ahb`` cycles a word, so it always outlasts a window of 12,288 cycles (98 us).

Resets
------

``rst_pix_n`` and ``rst_ahb_n`` are asserted asynchronously and released by ``pmv_reset_sync`` in their own domain, on the second
rising edge of that domain's clock after the pin rises. The switched reset is the power controller's output combined with
``rst_pix_n``. No port accepts a transfer while the logic behind it is in reset: pixels are ignored, and an AHB access to a
resource whose clock domain or power domain is in reset or off completes with an ERROR response. ``test_mode`` bypasses every
reset synchronizer, holds isolation open, the switched clock on, the switched reset released and ``pwr_sw_req`` at 1, so that
every scan chain shifts.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Cleared
     - What goes on
   * - ``rst_pix_n``
     - input stage, histogram, output stage with its pending verdicts and sequence count, pixel bridge, power controller, and
       through the switched reset all of ``u_sw``. Isolation closes, the input gates close, the switched clock stops and
       ``pwr_sw_req`` drops.
     - The ``clk_ahb`` side keeps its registers. It sees ``PIX_READY`` and ``SW_ON`` fall, refuses template and feature accesses,
       ends a pending one with ERROR and clears ``TABLES_LOADED``. When it sees ``PIX_READY`` rise again it sends a configuration
       copy. The power controller powers up again if ``POWER_ON`` is 1.
   * - ``rst_ahb_n``
     - AHB slave and registers, with their ends of every handshake. ``POWER_ON``, ``TABLES_LOADED`` and the configuration take
       their reset values.
     - The pixel domain goes on. It sees ``POWER_ON`` = 0 and powers the switched domain down, so a check in progress leaves
       unchecked. The bridge sees the requests fall and drops its acknowledges. A verdict in flight is delivered once the
       registers leave reset.
   * - switched reset
     - every register of ``u_sw``
     - Everything outside ``u_sw``. It is asserted at every power-down and by ``rst_pix_n``, and released only by the power-up
       sequence.

Each reset must stay asserted until everything that it clears is idle, including the ends of the handshakes that another clock
has to see. The interface gives the minimum lengths, and they derive as follows.

.. list-table:: ``rst_pix_n``, at least 64 ns (8 ``clk_pix`` cycles)
   :header-rows: 1
   :widths: 62 38

   * - Must be cleared
     - Time needed
   * - every pixel-domain register with a reset, isolation, input gates, switched clock enable, switched reset,
       ``pwr_sw_req``
     - at once, asserted asynchronously
   * - ``PIX_READY`` and ``SW_ON`` seen at 0 by the ``clk_ahb`` synchronizers, and a pending memory request ended with ERROR and
       dropped before the bridge leaves reset, so that a refused access is never performed late
     - two ``clk_ahb`` edges to synchronize and a third to act: 30 ns
   * - the bridge's synchronizers of the AHB requests
     - at once, and they sample again only after the release

The longest need is 30 ns, and 64 ns covers it with 34 ns to spare.

.. list-table:: ``rst_ahb_n``, at least 40 ns (4 ``clk_ahb`` cycles)
   :header-rows: 1
   :widths: 62 38

   * - Must be cleared
     - Time needed
   * - every AHB-domain register, the request side of the memory and configuration handshakes, the acknowledge side of the
       verdict handshake, ``ahb_hreadyout`` to 0 with an OKAY response
     - at once, asserted asynchronously
   * - a transfer in its data phase is held in OKAY wait states until the two-cycle ERROR after the release
     - one rising ``clk_ahb`` edge: 10 ns
   * - the bridge sees the memory and configuration requests (and the ``OVERRUN`` clear request) fall and drops
       its acknowledges, so that the handshakes are idle when the slave leaves reset and no old acknowledge completes a new access
     - two ``clk_pix`` edges to synchronize and a third to act: 24 ns
   * - ``POWER_ON`` = 0 reaching the power controller
     - none, since the level stays after the reset

The longest need is 24 ns, and 40 ns covers it with 16 ns to spare.

.. list-table:: Switched reset, 16 ``clk_pix`` cycles with the switched clock running
   :header-rows: 1
   :widths: 62 38

   * - Must be cleared
     - Time needed
   * - every register of ``u_sw`` with a reset, including the memory port and the valid bits
     - at once, since the reset rests at 0 while the domain is off
   * - the search pipeline from edge 0 to the reduction capture, whose data registers have no reset, flushed with its valid bits
       at 0
     - 8 cycles

The longest need is 8 cycles, and 16 cycles covers it twice. Isolation opens two cycles after the release, once the first
registers behind the reset have settled.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk_pix`` 8 ns, ``clk_ahb`` 10 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``func_off``
     - as ``func``
     - as ``func``, isolation closed (``isolation_open`` at 0) and the switched clock enable at 0, so that only AON paths and
       the clamped values are timed
   * - ``shift``
     - both 40 ns
     - ``scan_en`` 1, ``test_mode`` 1

Every path between ``clk_pix`` and ``clk_ahb`` is bounded at one period of its launching clock (8 ns from ``clk_pix``, 10 ns
from ``clk_ahb``) without clock latency, and the path from ``pwr_sw_ack`` to its synchronizer at 8 ns. Their hold is not checked.
The bound keeps a handshake's data settled before it is captured, because the capture comes at least two periods of the receiving
clock after the request reaches the first synchronizer stage, and the data is launched no later than the request.

Scan
----

Scan flops are ``sg13g2_sdfrbpq_1``, clock gates with a test enable are ``sg13g2_slgcp_1``. There are eight chains, each within
one power domain and one clock, and balanced within its domain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - Chain
     - Domain
     - Clock
     - Units
   * - 0
     - ``PD_AON``
     - ``clk_ahb``
     - AHB slave, registers, ``clk_ahb`` ends of the crossings
   * - 1, 2
     - ``PD_AON``
     - ``clk_pix``
     - input stage, histogram, output stage, power controller, pixel bridge
   * - 3 to 7
     - ``PD_SW``
     - ``clk_pix``
     - every unit of ``u_sw``

In ``shift`` the power controller holds isolation open and the switched domain on, so the switched chains take ``scan_in`` through
the input gates and reach ``scan_out`` through the clamps, and the board must keep ``VDD_SW`` on. No chain ends on a
synchronizer's first stage, to keep the ``scan_out`` load off the node that settles a metastable sample.

Floorplan and clocking
----------------------

Outline and core
~~~~~~~~~~~~~~~~

The outline is a 2:1 rectangle, long axis west to east, with a 20 um margin around the core. The core is sized so that standard
cells and macros fill 52% of it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 13 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - 13 x 79,720 um\ :sup:`2` = 1.036 mm\ :sup:`2`
   * - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - 2 x 150,102 um\ :sup:`2` = 0.300 mm\ :sup:`2`
   * - standard cells after scan and the clock tree, about 31,000 at about 19 um\ :sup:`2` (estimate)
     - 0.6 mm\ :sup:`2`
   * - sum
     - 1.937 mm\ :sup:`2`
   * - core, sum / 0.52
     - 3.72 mm\ :sup:`2`

A 2:1 outline of height H holds a core of (2H - 40) x (H - 40) um, so a core of 3.72 mm\ :sup:`2` is about 2,749 x 1,355 um
inside an outline of about 2,789 x 1,395 um. The first synthesis fixes the cell area and so the core. The floorplan script takes
the synthesized cell area, adds 14.5 um\ :sup:`2` for each flop's scan twin and then 30% for the clock trees, hold repair and
the other repairs, which were measured at 27.5% by the end of the tree stage. At 32 lanes it gives an outline of
2,933.28 x 1,466.64 um (4.30 mm\ :sup:`2`). The floorplan script finds
the macros by query and derives every position below from the core that it computes.

Rows and channels
~~~~~~~~~~~~~~~~~

From north to south, with y measured from the south core edge for the estimated core:

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Band
     - y (um)
     - Height (um)
     - Contents
   * - AON strip, region ``aon``, full width
     - 1,162 to 1,355
     - 193
     - input stage and histogram at the west end, AHB slave, registers, pixel bridge and power controller at the centre, output
       stage and the result clamps at the east end, switched clock gate at the south edge at the centre
   * - row C
     - 961 to 1,152
     - 191.34
     - ``edge_bank[0]``, ``edge_bank[1]``, ``feature_bank`` from west to east, R0, pins facing south
   * - channel 0
     - 757 to 961
     - 204
     - point and feature registers at the bank pins, sequencer, memory port, polarity resolver
   * - row A
     - 566 to 757
     - 191.34
     - ``bank[0..5]`` from west to east, R0, pins facing south
   * - channel 1
     - 191 to 566
     - 375
     - window address and write muxes, band register at each bank's pins, shifter, lanes, reduction
   * - row B
     - 0 to 191
     - 191.34
     - ``bank[6..11]`` from west to east, MX, pins facing north, bottom edge on the core edge

The three rows leave 1,355 - 3 x 191.34 = 781 um. The strip and channel 0 take their shares of it in the ratio 190 : 200 : 380
(strip, channel 0, channel 1), rounded to whole placement rows, with the strip's row count chosen so that the rail on the region
boundary is ``VSS``. Row C sits 10 um below the strip, and channel 1 takes the rest. Six window banks take 6 x 416.64 = 2,499.84
um and are spread evenly along rows A and B, which leaves about 36 um between neighbours and at the sides of a 2,749 um core, and
never less than 20 um. Row C takes 2 x 784.48 + 416.64 = 1,985.6 um with 20 um between its macros and is centred, which leaves
about 362 um at each side for channel 0's cells and for the nets between the strip and the lower channels. Every macro has a 10 um
standard-cell keep-out, and the gaps between banks are kept free of cells, so they hold wires only. No macro is rotated by 90
degrees.

Pixel writes run from the west end of the strip into channel 1. Results run from the reduction at the east end of channel 1 up to
the output stage. Vertical signals cross the rows on TopMetal1.

.. list-table:: Standard-cell density by band, from the unit estimates before clock tree and repair (estimate)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Band
     - Area (mm\ :sup:`2`)
     - Cells
     - Cell area (mm\ :sup:`2`)
     - Density
   * - AON strip
     - 0.53
     - 6,850
     - 0.13
     - 25%
   * - channel 0 and row C's sides
     - 0.70
     - 2,400
     - 0.05
     - 7%
   * - channel 1
     - 1.03
     - 16,400
     - 0.32
     - 31%

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Ports
     - Pins
     - Place
   * - west
     - pixel input
     - 33
     - within the strip, about 5 um apart, Metal3
   * - east
     - verdict
     - 65
     - within the strip, about 2.5 um apart, Metal3
   * - north
     - AHB-Lite (97), power control (2), clocks and resets (4), test (18)
     - 121
     - about 5 um apart over the central 600 um, Metal4, ``clk_pix`` at the centre, ``clk_ahb`` beside the AHB-Lite pins
   * - north and south
     - ``VSS``, ``VDD_AON``, ``VDD_SW``
     - 6 + 6
     - TopMetal1, at the tap fractions below

Regions and buffers
~~~~~~~~~~~~~~~~~~~

The floorplan has two placement regions. ``aon`` is the strip, and ``sw`` is the rest of the core, rows, channels and row C's
sides included. Every cell of ``PD_AON`` is placed in ``aon`` and every cell of ``u_sw`` in ``sw``, and the Metal1 rails of each
region carry its own supply.

Clock, repair and hold buffers that the flow adds belong to no region when they are made, so before every detailed placement each
new buffer is assigned as follows:

- A buffer on a net driven from ``u_sw`` stays in ``sw``, whatever its loads, so that a clamp is the first ``aon`` cell that the
  net reaches. Placed in ``aon``, such a buffer would take its input from an unpowered driver while the rail is off and draw
  static current.
- Any other buffer joins the region of its loads.
- A net with loads in both domains (``scan_en``, ``test_mode`` and the resets) is buffered as one branch a domain from its source,
  and the branch into ``sw`` starts at the net's input gate.

The flow's region check runs on every placed database. It fails when a placed cell's region does not match its supply, and when a
net driven from ``sw`` reaches an ``aon`` cell other than a clamp.

Power grid
~~~~~~~~~~

The grid of each domain is its own. Each supply has a TopMetal1 pin at each of its two fractions of the outline's width, on the
north and on the south edge, four pins a supply.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - Supply
     - Fractions
     - x from the west edge of a 2,789 um outline (um)
     - Trunk vias
   * - ``VSS``
     - 1/8, 7/8
     - 349, 2,440
     - both regions
   * - ``VDD_AON``
     - 1/4, 3/4
     - 697, 2,092
     - ``aon`` only
   * - ``VDD_SW``
     - 3/8, 5/8
     - 1,046, 1,743
     - ``sw`` only

A trunk joins each north pin to the south pin below it over the full height. It is two 19 um TopMetal1 lines 2 um apart, because
TopMetal1 wider than 30 um needs slits (Slt.c.TM1). The ``VDD_AON`` trunks cross the switched region without vias to it, and the
``VDD_SW`` trunks cross the strip the same way. The ``VSS`` trunks take vias in both regions, which also joins the two regions'
``VSS`` in metal.

Over each region a TopMetal1 mesh of 10 um lines at about 100 um pitch carries that region's supply and ``VSS`` from north to
south. Metal5 carries current west and east in straps 20 um wide at a 100 um pitch for each net, so every strap is under 30 um
(Slt.c.M5). The straps cross the SRAMs' Metal4 supply pins (``VDD``, ``VDDARRAY`` and ``VSS``) and take vias to them. Metal1
followpin rails carry the region's own supply. Metal5 is also the only horizontal signal layer over the macros, so signals stay in
the channels and cross the rows vertically, on TopMetal1 or in the gaps between the SRAMs. Metal4 over an SRAM is blocked for
signals, because its supply pins run the SRAM's height on Metal4 and routes between them left shorts that the router did not
clear.

The ``VDD_SW`` and ``VSS`` straps take 40% of Metal5 over the switched region, against the kit's global maximum of 60% (M5.k), so
signal wires and fill on Metal5 must stay under about 20% there. The trunks (about 8%) and the mesh (20%) give about 28% of
TopMetal1, just over the kit's global minimum of 25% (TM1.c).

IR budget
~~~~~~~~~

The specification's static drop limit is 2% per rail at 1.25 times search-phase power. Drop scales with current, so at the
search-phase power itself the limit is 2.0 / 1.25 = 1.6%, which sign-off measures over the search phase of the workload (from
``search_start_ns`` to ``search_end_ns``). At the typical corner's 1.20 V that is 19.2 mV.

.. list-table:: Search-phase power on ``VDD_SW`` (estimate, from the kit's typical SRAM models)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mW
   * - window reads, 9 banks x 36 pJ at 125 MHz
     - 40.5
   * - template reads, 1 edge bank x 69 pJ at 125 MHz
     - 8.6
   * - logic and clock tree
     - about 40
   * - sum, rounded up for the budget
     - 100

100 mW is 83 mA at 1.20 V, taken as 85 mA. ``VDD_AON`` carries about 10 mW (8 mA). The 19 mV at 85 mA on ``VDD_SW`` is shared out
as follows.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - Budget (mV)
     - Estimate (mV)
   * - TopMetal1 trunks
     - 5
     - 4.7
   * - Metal5 straps, up to about 1,030 um from the nearest trunk
     - 10
     - 7.2
   * - vias and Metal1 rails
     - 3
     - 3
   * - sum
     - 18
     - 14.9

Each ``VDD_SW`` trunk carries half of the 85 mA from its north and its south pin, and gives it off along the 1,160 um of the
switched region. With 38 um of TopMetal1 at 0.021 ohm a square over the 1,395 um height, the worst point drops about 4.7 mV (4.5
mV for one 40 um line). The region west of the 3/8 trunk is about 1,030 um long and draws about 32 mA. Its straps cover 20% of the
region's height, 232 um of Metal5 at 0.103 ohm a square, which is 0.46 ohm over 1,030 um, and with the current taken off evenly
the far end drops half of 32 mA x 0.46 ohm, 7.2 mV. ``VSS`` carries both domains' current (about 93 mA) over trunks at 1/8 and
7/8, whose span is fed from both ends, and drops about 15 mV. ``VDD_AON`` drops a few mV. Every figure is an estimate until the
first routed database is measured.

Clock trees
~~~~~~~~~~~

``clk_pix`` enters at the centre of the north edge. Its AON tree runs along the strip to the pixel input registers at the west end
and the verdict registers at the east end, about 2.7 mm apart, and is balanced from the centre so that both sets of port registers
stay within sign-off's skew limit for port registers.

The switched tree starts at ``pmv_clock_gate``, an AON cell at the strip's south edge at the centre, which the power controller
opens. Its root net crosses row C on TopMetal1 to its first buffer in channel 0, which drives the channel 0 branch and a branch
that passes row A in the gap between ``bank[2]`` and ``bank[3]``, at the centre of the core, into channel 1. There the tree
spreads west and east along the banks to the band register, shifter, lanes and reduction.

``clk_ahb`` enters beside the AHB-Lite pins and clocks only AON registers at the centre of the strip (AHB slave, registers and the
``clk_ahb`` ends of the crossings), so its tree is small. In ``shift`` both clocks run at 40 ns through the same ports and trees,
``test_mode`` holds ``pmv_clock_gate`` open, and every ``sg13g2_slgcp_1`` is held open by its test enable.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The 15 SRAM clock pins are clocked up to about 0.3 ns before their neighbouring registers. Each SRAM has a clock buffer of its own
beside its clock pin. After the tree is built and setup is repaired, that buffer's input moves up the switched tree one buffer at
a time, while each move brings the SRAM's arrival nearer 0.3 ns before the mean arrival of the switched registers and the worst
setup slack at the SRAM's inputs stays at least 0.1 ns above the step. The advance is therefore set per SRAM by the paths at its
pins at the slow corner, and banks whose address path has no slack to give keep none. The step reads the placement's estimate,
which can read an SRAM clock net 0.1 to 0.25 ns earlier than its route. The routed ECO therefore repeats the step on the extracted
routes for each SRAM that leads by less than 0.15 ns, latest first, while the lead stays within 0.45 ns and the step stays within
the setup slack at the SRAM's inputs, and its setup repair follows. On the routed design every SRAM's lead at the slow corner lies
between 0 and 0.45 ns, which allows one buffer level (about 0.1 ns) above the plan's 0.3 ns, and no SRAM is clocked after the
registers (``make report-clocks`` fails otherwise).

.. list-table:: Slack and hold at the SRAM pins, slow corner (estimate)
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - No advance
     - 0.3 ns advance
   * - ``A_DOUT`` to band and point registers, setup slack
     - 0.7 ns
     - 1.0 ns
   * - bank stage to window bank address and enable, setup slack
     - about 3.9 ns
     - about 3.6 ns
   * - address hold needed at the banks
     - 0.85 ns
     - 0.55 ns
   * - data and bit mask hold needed at the banks
     - 1.07 ns
     - 0.77 ns

The ``A_DOUT`` slack is the 8 ns period less the access time of 6.45 ns with its 5% derate (6.77 ns), the 0.24 ns uncertainty and
about 0.3 ns of scan flop setup. An advance adds its full size to that slack and takes it off the hold that the inputs need. It
also takes its full size from the address path, which runs from the bank stage through each bank's compares and up to about
1,300 um of wire to the farthest bank. Since the bank stage took the point select and the add out of that cycle, the path holds
about 2.2 ns of logic at the slow corner, about 1.2 ns of buffered wire to the farthest bank and the SRAM's 0.51 ns of setup, so
every SRAM can take the full advance. The hold that remains is fixed with delay cells on the address, data and mask inputs. These figures rest on the
kit's Liberty models of the SRAMs until placed and routed timing on every SRAM pin, at the slow and the fast corner, is recorded.

Sizing
------

The search has 32 lanes, so it scores x offsets -16 to +15. As few as 24 lanes are allowed only where the trial synthesis runs
large. At 32 lanes the trial synthesis gave 31,826 standard cells, 2.7% above the planned 31,000 and about half of the 62,000
allowed, so ``LANES`` is 32. The shifter width, lane count and reduction follow it, and so does the search width in the verdict.
``LANES`` stays a parameter (24 to 32) and the model requires an even value, since lane i stands for offset ``i - LANES/2``.

.. list-table:: Standard cells at the trial synthesis, buffers and ties aside
   :header-rows: 1
   :widths: 30 70

   * - ``LANES``
     - Standard cells
   * - 32
     - 31,826
   * - 30
     - 30,881
   * - 28
     - 30,056

The counts come from the ORFS synthesis of the flow (``make synth``, ``scripts/count_cells.tcl``) on the RTL of the trial
synthesis with only the parameter changed. Later RTL changes moved the count, and the README gives the count of the present RTL.
