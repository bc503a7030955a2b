Wrasse-PMV interface
====================

Wrasse-PMV receives a 192 x 128 gradient window from the upstream locator at two pixels a clock, checks the part in it against
an edge template and a set of polarity features, and returns a 64-bit verdict exactly 6,400 ``clk_pix`` cycles after the
window's last beat. Software loads the template tables and the configuration over AHB-Lite and controls the switched supply.
This document gives everything that you can see at the ports and registers.

This document describes the block with 32 lanes and ``ID`` = 0x504D5602, in which software can clear ``STATUS.OVERRUN`` without
a pixel reset.

Ports
-----

Every pixel input is sampled by a register next to its pin, and ``pwr_sw_ack`` by the first stage of a synchronizer next to its
pin. The AHB inputs are registered next to their pins too, except ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite``,
``ahb_hsize`` and the address bits that select the region, which are decoded straight into the response registers so that the
first data-phase cycle can answer. ``test_mode`` and ``scan_en`` are static. Every output leaves a register, and no path runs from
an input to an output, except that ``test_mode`` holds ``pwr_sw_req`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_pix``
     - in
     -
     - pixel clock, 125 MHz
   * - ``rst_pix_n``
     - in
     - async
     - pixel domain reset, active low
   * - ``pix_valid``
     - in
     - ``clk_pix``
     - a beat of two pixels is present
   * - ``pix_mag[15:0]``
     - in
     - ``clk_pix``
     - gradient magnitude, pixel 0 (even x) in ``[7:0]``, pixel 1 in ``[15:8]``
   * - ``pix_dir[11:0]``
     - in
     - ``clk_pix``
     - gradient direction in steps of 5.625 degrees, pixel 0 in ``[5:0]``, pixel 1 in ``[11:6]``
   * - ``pix_line_start``
     - in
     - ``clk_pix``
     - first beat of a line
   * - ``pix_line_end``
     - in
     - ``clk_pix``
     - last beat of a line
   * - ``pix_window_start``
     - in
     - ``clk_pix``
     - first beat of a window
   * - ``pix_window_end``
     - in
     - ``clk_pix``
     - last beat of a window
   * - ``vrd_valid``
     - out
     - ``clk_pix``
     - verdict present, high for one cycle
   * - ``vrd_data[63:0]``
     - out
     - ``clk_pix``
     - verdict, held until the next one, 0 after a pixel reset
   * - ``clk_ahb``
     - in
     -
     - AHB-Lite clock, 100 MHz, asynchronous to ``clk_pix``
   * - ``rst_ahb_n``
     - in
     - async
     - AHB domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``clk_ahb``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``clk_ahb``
     - AHB-Lite slave outputs
   * - ``pwr_sw_req``
     - out
     - ``clk_pix``
     - request for the switched supply ``VDD_SW``
   * - ``pwr_sw_ack``
     - in
     - async
     - the board's acknowledge that ``VDD_SW`` is in range
   * - ``test_mode``
     - in
     - static
     - test mode: resets bypassed, isolation open, switched domain on
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - scan
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan
     - scan chain outputs

A beat is a rising edge of ``clk_pix`` at which ``pix_valid`` is 1. The marks and the pixel buses are only read in beats.

Pixel input
-----------

A window is 128 lines of 96 beats. You send it as follows:

- The first beat of every line has ``pix_line_start`` = 1, and its last (the 96th) has ``pix_line_end`` = 1.
- The first beat of the window (beat 0 of line 0) also has ``pix_window_start`` = 1.
- The last beat of the window (beat 95 of line 127) also has ``pix_window_end`` = 1.
- Beats may be spaced by idle cycles anywhere. At two pixels a clock a window takes 12,288 cycles.

Pixel x of line y is pixel ``x mod 2`` of beat ``x / 2`` of line y, so x runs from 0 to 191 and y from 0 to 127. The window's
centre is pixel (96, 64).

You must not send the next window before the verdict of the previous one has left. The first beat of the next window may come
in the cycle after ``vrd_valid``, so windows can follow each other every 18,688 cycles.

Window errors
~~~~~~~~~~~~~

The input stage checks the framing of every window. Any of the following marks the window as a window error:

- a beat before the window's start mark, that is a beat with no ``pix_window_start`` while no window is open (this opens a window
  that is already in error, so that its end mark is answered);
- ``pix_window_start`` while a window is open (the open window is abandoned without a verdict, and the new one starts in error);
- a missing or misplaced ``pix_line_start``, ``pix_line_end`` or ``pix_window_end``, more than 96 beats in a line or more than
  128 lines;
- ``pix_window_end`` on a beat that is not beat 95 of line 127 (every end mark closes its window, so a beat that carries
  both marks is a window of one beat, in error);
- any beat of the window that arrives while an earlier window's verdict is pending, that is from the edge after that
  window's end mark up to and including the edge at which its ``vrd_valid`` is 1.

Beats of a window in error are still counted for framing, but none of them is written to the window memory once the error is
found, and a window in error is never checked.

Verdict
-------

Every ``pix_window_end`` beat received while the pixel domain is out of reset is answered by exactly one verdict, unless it
meets the condition for an overrun given below. ``vrd_valid`` is 1 at the rising edge of ``clk_pix`` that comes 6,400 cycles
after the edge that sampled that ``pix_window_end``, whatever the window's content and the switched domain's state. Verdicts
leave in the order of their end marks.

More than one verdict can be pending only when the sender breaks the rule above. An end mark is not answered, and sets
``STATUS.OVERRUN``, when four of the verdicts pending at its edge have their ``vrd_valid`` edge three or more ``clk_pix`` edges
after it.

.. list-table:: Verdict fields, ``vrd_data``
   :header-rows: 1
   :widths: 12 26 62

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``checked``
     - the window was searched and its results are valid
   * - 1
     - ``accept``
     - the part passes, see below
   * - 2
     - ``window_error``
     - the window broke the pixel protocol
   * - 3
     - ``ambiguous``
     - the polarity margin is below ``POLARITY.MIN_MARGIN``
   * - 7:4
     - ``coarse_rotation``
     - folded histogram peak, 0 to 15, in steps of 5.625 degrees
   * - 11:8
     - ``rotation``
     - template rotation of the best candidate, 0 to 15
   * - 13:12
     - ``polarity``
     - quarter turn of the best polarity hypothesis, 0 to 3
   * - 19:14
     - ``x_offset``
     - x offset of the best candidate, signed, -16 to +15
   * - 23:20
     - ``y_offset``
     - y offset of the best candidate, signed, -4 to +4
   * - 35:24
     - ``best_score``
     - score of the best candidate
   * - 47:36
     - ``runner_up_score``
     - best score outside the best candidate's neighbourhood
   * - 55:48
     - ``polarity_margin``
     - best polarity sum minus the second best, saturated at 255
   * - 63:56
     - ``sequence``
     - number of the verdict, 0 for the first after a pixel reset, counting modulo 256

A window is checked when all of these hold:

- ``CTRL.TABLES_LOADED`` was set, as seen by the pixel domain, at the window's first beat, and the switched domain was on;
- the switched domain stayed on and out of reset, with isolation open, until the results reached the output stage;
- no template or feature write that ended with OKAY was performed from the window's first beat to its end mark;
- the window has no window error.

A checked verdict carries every field. An unchecked verdict without a window error carries the coarse rotation and the sequence
number, and every other field is 0. A window error verdict has ``window_error`` = 1, the sequence number, and every other field 0.

``accept`` is 1 when the window is checked, ``best_score`` >= ``ACCEPT.SCORE_MIN``, ``best_score`` - ``runner_up_score`` >=
``ACCEPT.SEPARATION_MIN`` and ``ambiguous`` = 0. ``ambiguous`` is 1 when the window is checked and the full difference between the
best and the second polarity sums is below ``POLARITY.MIN_MARGIN``, so a tie is ambiguous whenever the threshold is above 0. The
configuration that applies to a window and its verdict is the one in force in the pixel domain at the window's first beat.

The specification defines the scores and the search in its search section.

AHB-Lite slave
--------------

The slave has a 64 KB window. Only 32-bit accesses (``ahb_hsize`` = 2) at word-aligned addresses are served. ``ahb_hburst`` and
``ahb_hprot`` are not used, so a burst is served as a sequence of single transfers. IDLE and BUSY transfers get a zero-wait
OKAY.

.. list-table:: Address map
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Region
     - Access
   * - 0x0000 to 0x0027
     - registers
     - see the register table
   * - 0x2000 to 0x3FFF
     - edge template
     - one 32-bit word a point, rotation-major: word ``128 r + k`` is point k of rotation r
   * - 0x4000 to 0x47FF
     - features
     - word ``32 r + k`` is feature point k of rotation r
   * - any other
     - unmapped
     - ERROR

Response timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - IDLE, BUSY, or not selected
     - OKAY with no wait state
   * - register write
     - OKAY with no wait state
   * - register read
     - OKAY after one wait state
   * - template or feature access
     - OKAY after the pixel-domain handshake, with 9 to 12 wait states, or 10 to 13 directly behind another template or
       feature access. A refusal by the pixel domain is the two-cycle ERROR after 5 to 9 wait states.
   * - refused access
     - two-cycle ERROR: ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then both 1

The wait states of template and feature accesses hold at the specified clock periods and include one synchronizer that
resolves an edge late.

These accesses are refused at once with the two-cycle ERROR, and have no effect:

- an unmapped address, ``ahb_hsize`` other than 2, or an address with ``ahb_haddr[1:0]`` other than 0;
- a write to a read-only register (``ID``, ``VERDICT_LO``, ``VERDICT_HI``, ``SEARCH_CYCLES``, ``VERDICT_COUNT``);
- a template or feature access while ``STATUS.PIX_READY`` or ``STATUS.SW_ON`` reads 0.

A template or feature access that is accepted crosses to the pixel domain. It ends with ERROR and has no effect when, at the
``clk_pix`` edge where the pixel domain takes it, ``CHECK_BUSY`` is 1 (from the end mark of a window that meets the checked
rule there to that window's verdict, also when its check never starts) or the switched domain is not on. It also ends with
ERROR, with an unknown effect for a write, when the pixel domain or the switched domain goes into reset or off while it is
pending. In every other case a read returns the stored word and a write stores it.
Every template or feature write that ends with OKAY clears ``CTRL.TABLES_LOADED`` and marks the window in progress, if any, as
unchecked.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x504D5602
   * - 0x04
     - ``CTRL``
     - RW
     - [0] ``POWER_ON``: request the switched domain on. [1] ``TABLES_LOADED``: see below. Reset 0.
   * - 0x08
     - ``STATUS``
     - RO, bit 4 W1C
     - [0] ``PIX_READY``, [1] ``SW_ON``, [2] ``CHECK_BUSY``, [3] ``POWER_FAULT``, [4] ``OVERRUN``. A write of 1 to bit 4
       clears ``OVERRUN``.
   * - 0x0C
     - ``MAG_THRESH``
     - RW
     - [7:0] ``T1``, [15:8] ``T2``, [23:16] ``T3``. Reset 0x00_60_30_10.
   * - 0x10
     - ``ACCEPT``
     - RW
     - [11:0] ``SCORE_MIN``, [27:16] ``SEPARATION_MIN``. Reset 0x0040_0400.
   * - 0x14
     - ``POLARITY``
     - RW
     - [9:0] ``MIN_MARGIN``. Reset 0x20.
   * - 0x18
     - ``VERDICT_LO``
     - RO
     - bits 31:0 of the last verdict that left ``vrd_data``. Reset 0.
   * - 0x1C
     - ``VERDICT_HI``
     - RO
     - bits 63:32 of the last verdict. Reset 0.
   * - 0x20
     - ``SEARCH_CYCLES``
     - RO
     - [12:0] number of template points issued in the last check that finished (5,760). Reset 0.
   * - 0x24
     - ``VERDICT_COUNT``
     - RO
     - number of verdicts that have reached the register block since the AHB reset, modulo 2\ :sup:`32`

Unused bits read 0 and writes to them are ignored. A register read returns the value in its wait state, the first cycle of its
data phase, which already includes a register write whose data phase ended as that cycle began.

``STATUS`` fields come from the pixel domain through synchronizers, so they are two to three ``clk_ahb`` cycles late.
``PIX_READY`` is 1 once the pixel domain is out of reset. ``SW_ON`` is 1 while the switched domain is on, out of reset and not
isolated. ``CHECK_BUSY`` is set at the end mark of every window that meets the checked rule there and stays 1 until that
window's verdict, also when the switched domain goes off before the check starts. Template and feature accesses are refused
meanwhile. ``POWER_FAULT`` is 1 after the board dropped ``pwr_sw_ack`` while ``pwr_sw_req`` stood and after the acknowledge
had been seen, until you clear ``CTRL.POWER_ON``. ``OVERRUN`` is 1 after an end mark was left unanswered.

A pixel reset clears ``OVERRUN``, and so does a write to ``STATUS`` with bit 4 set, while the pixel domain
keeps running and the windows in flight keep their verdicts. A write to ``STATUS`` ends with OKAY and no wait state. Bits 3 to 0
and a write of 0 to bit 4 have no effect. The clear travels to the pixel domain by a handshake and takes effect at one
``clk_pix`` edge, the clearing edge. An end mark that is left unanswered at the clearing edge or later sets ``OVERRUN`` again,
so an overrun after the clearing edge is not lost, and the set wins over the clear at the clearing edge itself.

Reads see the clear as follows. Call the first ``clk_ahb`` cycle after the write's data phase cycle 1. From cycle 1 on,
``OVERRUN`` reads 0 until the handshake is idle again, at cycle 16 at the latest at the specified clock periods, or at cycle 30
when an earlier clear is still in flight, unless ``rst_pix_n`` holds the handshake as described below. A read pipelined directly
behind the write has its wait state in cycle 1, so no read after the write can return the 1 from before the clear. In that window
a read returns 0 even when an end mark was left unanswered after the clearing edge. Once the handshake is idle, reads return the
pixel domain's flag through its synchronizer again, so an overrun set at or after the clearing edge reads 1 from then on.

Further writes of 1 while a clear is in flight queue one more clear, which starts when the handshake is idle, so the last write's
clear takes effect after that write unless a pixel reset drops it as described below. A clear that is in flight when ``rst_ahb_n``
is asserted may or may not take effect, like any other register write that the reset undoes, and the handshake returns to idle. A
clear that is in flight when ``rst_pix_n`` is asserted is answered after the pixel domain leaves reset, unless its acknowledge was
seen first, so ``rst_pix_n`` holds the handshake until then. Count the ``clk_ahb`` cycles after ``rst_pix_n`` rises so that cycle
1 begins at the first rising ``clk_ahb`` edge after it. When ``rst_pix_n`` holds the handshake, it is idle again at cycle 15 after
``rst_pix_n`` rises at the latest at the specified clock periods, for a pulse of at least the minimum low time. A queued clear is
dropped, and a write of 1 is not queued, while ``STATUS.PIX_READY`` reads 0, since the pixel reset has already cleared
``OVERRUN``. No clear written before the reset clears an overrun after it, so an end mark left unanswered after the pixel domain
leaves reset sets ``OVERRUN``. It reads 1 two to three ``clk_ahb`` cycles after the set, like every ``STATUS`` field, but not
before the handshake is idle, which is at cycle 15 after ``rst_pix_n`` rises at the latest when the reset held it. A write of 1
once ``STATUS.PIX_READY`` reads 1 again meets the held clear as it meets any clear in flight, within the 30 cycles given above.
``rst_ahb_n`` alone does not clear ``OVERRUN``, which is a pixel-domain flag. A clear during a check (``CHECK_BUSY`` = 1) does not
affect the check or its verdict.

``TABLES_LOADED`` tells the pixel domain that the template and feature banks are valid. Write 1 to set it after you have loaded
them, and 0 to clear it. A write of 1 while ``STATUS.SW_ON`` reads 0 is ignored. The hardware clears it at every template or
feature write that ends with OKAY and whenever ``STATUS.SW_ON`` falls. The pixel domain takes a new set only from a 0 to 1
change that it sees after the last switched reset, so a stale 1 never enables checks on tables that a power cycle lost.

``VERDICT_LO``, ``VERDICT_HI``, ``SEARCH_CYCLES`` and ``VERDICT_COUNT`` are updated together by a handshake from the pixel domain,
within 48 ns of the edge at which ``vrd_valid`` is 1. ``SEARCH_CYCLES`` changes only at verdicts of checked windows.

Configuration
~~~~~~~~~~~~~

``MAG_THRESH``, ``ACCEPT`` and ``POLARITY`` are copied to the pixel domain by a handshake after every write to any of them, and the
pixel domain takes the copy into use at the next window's first beat. After a pixel reset the pixel domain uses the reset values
until the register block has sent the current set again, which it does when it sees ``STATUS.PIX_READY`` rise, within about
300 ns. The three registers always travel as one set, so a window
never sees a mix of old and new values. A write that completes at least 200 ns before a window's first beat applies to that
window; one that completes later applies to it or to the next window, and the order is free.

Power control
-------------

``CTRL.POWER_ON`` asks for the switched domain. The power controller in the pixel domain then runs the sequence with the board:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Action
   * - power-up
     - raise ``pwr_sw_req``, wait for ``pwr_sw_ack`` = 1, open the switched clock, hold the switched reset for 16 cycles, release
       it, open isolation two cycles later; ``STATUS.SW_ON`` then reads 1
   * - power-down
     - close isolation, assert the switched reset, stop the switched clock and drop ``pwr_sw_req`` on four successive cycles,
       then wait for ``pwr_sw_ack`` = 0
   * - board fault
     - a fall of ``pwr_sw_ack`` while the request stands closes isolation on the third ``clk_pix`` edge after the fall, then
       powers down as above and sets ``STATUS.POWER_FAULT``

With the switched domain off, a write of 1 to ``CTRL.POWER_ON`` raises ``pwr_sw_req`` on the fourth to sixth rising ``clk_pix``
edge after the ``clk_ahb`` edge that ends the write's data phase, within 42 ns of that edge. A write of 0 while the domain is on
closes isolation on the fourth to sixth edge, counted the same way.

The board must keep ``VDD_SW`` in its range for at least 100 ns after it drops ``pwr_sw_ack``. After a fault the domain stays off
until you write ``CTRL.POWER_ON`` to 0 and then to 1. A new power-up starts only after ``pwr_sw_ack`` has fallen. A request to
power down takes effect at once, also during a check, and the window being checked then leaves unchecked. After every power-up
the template and feature banks hold unknown data: reload them and set ``TABLES_LOADED``.

Resets
------

``rst_pix_n`` and ``rst_ahb_n`` are asserted asynchronously and released through two-stage synchronizers, so each domain leaves
reset on the second rising edge of its clock after its pin rises.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_pix_n``
     - 64 ns (8 ``clk_pix`` cycles)
     - clears the input stage, histogram, output stage and pending verdicts, and the power controller, which closes isolation,
       resets the switched domain and drops ``pwr_sw_req``. After the release the power controller powers up again if
       ``CTRL.POWER_ON`` is 1. The window banks, template and feature banks are not cleared, but the next power-up makes them
       unknown. A pending template or feature access ends with ERROR once ``STATUS.PIX_READY`` reads 0. The sender must abandon any
       verdict it is waiting for. A verdict reaches ``VERDICT_LO``, ``VERDICT_HI``, ``SEARCH_CYCLES`` and ``VERDICT_COUNT`` only
       if ``rst_pix_n`` is asserted 28 ns or more after the edge at which its ``vrd_valid`` is 1, with verdicts spaced as the
       pixel protocol requires. An earlier assertion may lose it, and the registers then keep the verdict before it.
   * - ``rst_ahb_n``
     - 40 ns (4 ``clk_ahb`` cycles)
     - clears every register to its reset value, which clears ``CTRL.POWER_ON`` and so powers the switched domain down. The pixel
       domain keeps running: windows in flight still get their verdicts. While the slave is in reset, ``ahb_hreadyout`` is 0
       with an OKAY response (wait states). In the first cycle after the release ``ahb_hreadyout`` is 0 and ``ahb_hresp`` 1, and in
       the second both are 1, so that any transfer whose data phase the reset caught, IDLE included, ends with a legal two-cycle
       ERROR. Counting rising ``clk_ahb`` edges after ``rst_ahb_n`` rises, the outputs read 0 and 0 up to the third edge, 0 and 1
       at the fourth, and 1 and 1 at the fifth. Select the block for no address phase at the third or fourth rising ``clk_ahb``
       edge after ``rst_ahb_n`` rises. A transfer whose address phase is sampled at the fifth edge or later is served normally.
       A fabric whose HREADY is the block's own ``ahb_hreadyout`` meets this by itself. A template or feature access that was
       pending has an unknown effect.

The minimum lengths let each reset reach the other clock's synchronizers (three ``clk_ahb`` edges for ``rst_pix_n``, two
``clk_pix`` edges for ``rst_ahb_n``). A shorter pulse is still safe: every handshake returns to idle, and an access that was pending
is either completed or ended with ERROR, never performed twice with different data and never reported OKAY without being performed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - template or feature access while ``CHECK_BUSY`` is 1, from the end mark of a window that meets the checked rule to its
       verdict
     - ERROR, no effect
   * - template or feature access while the pixel domain is in reset or the switched domain is off
     - ERROR, no effect
   * - template or feature write during a window (first beat to end mark)
     - performed with OKAY; ``TABLES_LOADED`` clears and the window leaves unchecked
   * - access taken by the pixel domain in the cycle of an end mark
     - order free: either the access is performed and the window leaves unchecked (write) or is checked (read), or it ends
       with ERROR and the window is checked
   * - register write and read of the same register, back to back
     - the read returns the written value
   * - ``TABLES_LOADED`` set within 40 ns of a window's first beat
     - order free: the window is checked or not
   * - window whose first beat arrives before the previous verdict
     - window error verdict
   * - end mark while earlier verdicts are pending
     - window error verdict, or no verdict and ``OVERRUN`` set when the end mark meets the condition for an overrun under
       Verdict
   * - power-down request, switched reset or board fault during a check
     - the check's verdict leaves on time, unchecked, with the coarse rotation
   * - power-up completing during a window
     - the window leaves unchecked, since the domain was off at its first beat
   * - configuration write during a window
     - applies from the next window
   * - ``pix_window_end`` in the cycle after ``rst_pix_n`` is released at the pin
     - ignored, since the input stage is still in reset. The first beat that the block takes is one sampled at the third
       rising ``clk_pix`` edge after ``rst_pix_n`` rises or later.
   * - the check of a window starts
     - 16 cycles after its end mark, when the coarse rotation is known. If the switched domain goes off before then, the check
       never starts, and ``CHECK_BUSY`` stays 1 until the window's verdict.
   * - an end mark left unanswered near a write of 1 to ``STATUS`` bit 4, with no pixel reset between them
     - cleared if the pins sampled the end mark before the write's data phase ended; sets ``OVERRUN`` again if they sampled it
       after the read window (cycle 16, or 30 with an earlier clear in flight); in between the order is free
   * - an end mark left unanswered after a pixel reset that holds a clear of ``OVERRUN``
     - sets ``OVERRUN``, since the held clear takes effect before the pixel domain can set it; reads return 0 until the
       handshake is idle, at cycle 15 after ``rst_pix_n`` rises at the latest, and follow the flag from then on (``STATUS``)
