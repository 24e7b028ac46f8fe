Bushlark-MVE integration guide
==============================

Bushlark-MVE is a die with 49 pads that sits beside the host encoder on the
board. The host streams macroblocks and reference strips into its pixel port
and reads one ten-byte record per macroblock from its result port. This guide
tells you how to bond, supply, clock, reset and test the die, and what timing
it was signed off against. The packets, records and registers are specified
in the Bushlark-MVE interface page.

Pads
----

The die is 2,487 um square, with a seal ring and metal fill. Each pad cell
has a 70 um square bond pad (``bondpad_70x70``, on TopMetal2) on its outer
side, whose centre lies 105 um from the die edge. Inputs use
``sg13g2_IOPadIn`` and the 11 outputs ``sg13g2_IOPadOut16mA``. There are 35
signal pads and 14 supply pads.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - bond pad pitch
     - from the first pad to the last
   * - west
     - 14
     - 128 um
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``pix_ready``, ``pix_valid``, ``pix_data[0]`` to ``pix_data[7]``
   * - north
     - 14
     - 128 um
     - ``pix_data[8]`` to ``pix_data[15]``, ``ifc_clk``, ``ifc_rst_n``, ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``
   * - east
     - 14
     - 128 um
     - ``IOVDD``, ``IOVSS``, ``res_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[3]``, ``VDD``, ``VSS``, ``res_data[4]`` to ``res_data[7]``
   * - south
     - 7
     - 240 um
     - ``test_mode``, ``scan_en``, ``VDD``, ``core_clk``, ``VSS``, ``core_rst_n``, ``irq``

The pads of the west and east sides are listed from south to north, those of
the north and south sides from west to east. ``runs/padlist.txt`` gives every
pad with its instance, pad cell, signal, direction and bond pad centre in
micrometres from the die's lower left corner. ``make handoff`` writes the
same list from the final database.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - nominal
     - range signed off
   * - ``VDD``, ``VSS``
     - one pair on every side, 4 pairs
     - 1.2 V
     - 1.08 V to 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - one pair on the west, north and east sides, 3 pairs
     - 3.3 V
     - 3.0 V to 3.6 V

Connect every supply pad. The core ring on TopMetal1 and TopMetal2 is fed
from all four core pairs, and the static IR drop below was computed with the
current entering at all four. The pad ring's supply rails run through the
corner cells, so the south side's signal pads take their I/O supply from
the pairs on the other sides.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - setup uncertainty
   * - ``core_clk``
     - 135 MHz (7.407 ns)
     - the host's PLL, five times the sample clock
     - 0.222 ns
   * - ``ifc_clk``
     - 27 MHz (37.037 ns)
     - the board buffer that also clocks the host's port logic
     - 1.111 ns

The two clocks are asynchronous inside the chip, so no phase relation
between them is needed. Hold uncertainty is 0.05 ns on both. The setup
uncertainty covers the clock source's jitter, so a source with more
period jitter than that eats into the chip's setup margin.

Every port is timed against ``ifc_clk`` at the chip's own pad. Drive the
chip and the host from outputs of one buffer with matched traces, because
any skew between their clocks comes out of the port budgets below. Both clock
inputs, like every other input, were timed with the edge of the kit's
``sg13g2_buf_4`` cell. A slower edge on the board adds delay in the input
pad that the budgets do not contain.

In scan shift both clock pads take 20 MHz from one tester source, in phase.

Resets
------

Both reset pins are active low and assert asynchronously. Either pin resets
the whole chip: both clock domains, both FIFOs and every macroblock in flight.
Each domain has its own synchronizer, which releases it on its own clock.

.. list-table::
   :header-rows: 1

   * - domain
     - synchronizer
     - leaves reset
     - then
   * - core (``core_clk``)
     - ``u_core_rst``
     - two ``core_clk`` edges after the later of the two pins rises
     - sees the interface domain's release through a ``sync_cell``
   * - interface (``ifc_clk``)
     - ``u_ifc_rst``
     - two ``ifc_clk`` edges after the later of the two pins rises
     - sees the core domain's release through a ``sync_cell``

Until both domains have left reset, ``pix_ready``, ``res_valid`` and
``irq`` stay 0. Both clocks must therefore run while the pins rise. Hold a
pin low for at least 300 ns (eight ``ifc_clk`` cycles), as the testbench does
in its reset tests.
Neither pin needs a timing relation to either clock.

To bring the chip up:

1. Start both clocks and pull ``core_rst_n`` or ``ifc_rst_n`` low.
2. Release the pins. Wait until ``pix_ready`` is 1. The first word may be
   offered in that cycle.
3. Send a configuration packet, then the picture's data packets in raster
   order from macroblock (0, 0).
4. Read the records from the result port, ten bytes each, in macroblock
   order.

After any reset, repeat from step 3. A record that was only partly read when
the reset came is lost, and you must drop its bytes.

Port timing
-----------

Sign-off timed every port in the functional mode against ``ifc_clk`` at its
pad, with each input driven by ``sg13g2_buf_4`` and each output loaded with
10 pF. A delay below is the board's share of the 37.037 ns period: for an
input, the host's clock-to-output plus the trace, and for an output, the
host's setup (maximum) or hold (minimum) time plus the trace.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - maximum delay
     - minimum delay
     - the chip's share
   * - ``pix_data[15:0]``, ``pix_valid``
     - in
     - 24.1 ns
     - 2.0 ns
     - 12.9 ns to its register; the host must hold the pins 2.0 ns past the edge
   * - ``pix_ready``
     - out
     - 24.1 ns
     - 0.0 ns
     - valid 12.9 ns after the edge
   * - ``res_ready``
     - in
     - 16.7 ns
     - 0.0 ns
     - 20.3 ns to its register
   * - ``res_data[7:0]``, ``res_valid``, ``irq``
     - out
     - 14.8 ns
     - 0.0 ns
     - valid 22.2 ns after the edge

The 10 pF load lies above the output pad's Liberty capacitance limit (2.1 pF
at the slow corner) but inside its delay tables, which reach 15 pF. The
budgets hold at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
and hold is also checked at the fast corner. ``test_mode`` and ``scan_en``
are held at 0 in this mode and must be tied to ground in the application.

Power
-----

At the testbench's sustained workload, at the typical corner, the chip
draws 127.0 mW. Most of it is in the clocks and the registers
they drive, not in the logic between them:

.. list-table::
   :header-rows: 1

   * - group
     - power
   * - clock tree
     - 50.4 mW
   * - registers
     - 49.7 mW
   * - SRAMs
     - 16.1 mW
   * - combinational logic
     - 10.7 mW
   * - pads
     - 0.1 mW

Internal power is 100.0 mW of the total, switching power 26.9 mW and
leakage 0.02 mW. These figures come from the power check of
run 15's recorded sign-off run of release 1.3. Release 1.2 drew 126.9 mW,
with the same split to within 0.05 mW a group. They leave out glitch
power, since the activity comes from a simulation without cell delays.

Picture interrupt
-----------------

From release 1.3, ``irq`` with ``irq_en_picture`` at 1 tells you that every
record of a picture has left the chip. The picture cause is set at the
rising edge of ``ifc_clk`` at which byte 9 of the record of the picture's
last macroblock is accepted, and ``irq`` rises at the third or fourth edge
after it. The interface page gives the rule and its cases (section "Picture
interrupt"). The error cause is unchanged.

Your driver must keep reading records while it waits for the picture
interrupt, because the interrupt waits for the last record to be read. A
driver that holds ``res_ready`` low until ``irq`` rises waits forever from
release 1.3 on, since the last record can then never leave.

A board built for release 1.2 sees this change. Releases 1.0 to 1.2 set
the picture cause when the picture's last record was built, so ``irq`` could
rise while up to five records (fifty result bytes) still waited in the chip
with ``res_ready`` low. A driver that reads until it has counted every record
of the picture still works, and sees ``irq`` later. A driver that takes
``irq`` as the end of the picture now finds every record delivered when it
rises, where release 1.2 could still hold some. A driver that reads the
result port only after ``irq`` gets no picture interrupt from release 1.3.

Scan test
---------

Scan shift uses eight chains, which enter on ``pix_data[7:0]`` and leave on
``res_data[7:0]``. The SRAMs are not scanned. The lengths are release 1.3's:
chains 0, 3, 6 and 7 as run 15's record gives them, and the other four, to
which release 1.3's ECO added no flop, as in release 1.2.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0
     - ``ifc_clk``
     - ``pix_data[0]``
     - ``res_data[0]``
     - 327
   * - 1
     - ``core_clk``
     - ``pix_data[1]``
     - ``res_data[1]``
     - 1,265
   * - 2
     - ``core_clk``
     - ``pix_data[2]``
     - ``res_data[2]``
     - 1,260
   * - 3
     - ``core_clk``
     - ``pix_data[3]``
     - ``res_data[3]``
     - 1,261
   * - 4
     - ``core_clk``
     - ``pix_data[4]``
     - ``res_data[4]``
     - 1,259
   * - 5
     - ``core_clk``
     - ``pix_data[5]``
     - ``res_data[5]``
     - 1,260
   * - 6
     - ``core_clk``
     - ``pix_data[6]``
     - ``res_data[6]``
     - 1,264
   * - 7
     - ``core_clk``
     - ``pix_data[7]``
     - ``res_data[7]``
     - 1,266

To shift, set ``test_mode`` and ``scan_en`` to 1 and hold both reset pins at
1. With ``test_mode`` at 1 the reset synchronizers are bypassed, so a reset
pin at 0 clears the flops at once. Run both clock pads at 20 MHz from one
source. A full load takes 1,266 shifts, the length of chain 7.

The shift mode was signed off with the tester's inputs (``pix_data``,
``pix_valid``, ``res_ready``) changing at most 32.5 ns and at least 2.0 ns
after a rising clock edge, and its outputs sampled with 20 ns of setup and
0 ns of hold, into 10 pF. Only shifting is a timed mode: a capture cycle
with ``scan_en`` at 0 and ``test_mode`` at 1 was not timed separately. Apply
capture pulses at the shift frequency.

Hand-off views
--------------

``make handoff`` writes every view from the final database into
``build/handoff/`` and lists each with its size. It fails on a view that is
missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bushlark.gds``
     - layout with seal ring and metal fill, as signed off
   * - ``bushlark.v``, ``bushlark_lvs.v``
     - flat netlist, without supply pins for simulation and with them for LVS
   * - ``bushlark_func.sdc``, ``bushlark_shift.sdc``
     - constraints of each mode, as sign-off reads them: set ``clock_tree_built`` to 1 and leave ``BUSHLARK_FLOW_SDC`` unset
   * - ``bushlark_slow.spef``, ``bushlark_typical.spef``, ``bushlark_fast.spef``
     - extracted parasitics at 1.12 times, 1.0 times and 0.88 times nominal RC
   * - ``bushlark_slow.lib``, ``bushlark_typical.lib``, ``bushlark_fast.lib``
     - timing model of the chip at each corner, on that corner's parasitics, written in a session of its own per corner; its arcs start at an ideal edge on each pad, without the ``sg13g2_buf_4`` board driver of the constraints, so the user's own driver adds its delay once (on run 10's database the driver had added 0.30 ns at slow and 0.12 ns at fast to the clock-to-output of ``irq``, and 0.25 ns and 0.10 ns to the shortest ``core_clk`` tree path; ``runs/run10_release.rst``)
   * - ``bushlark.lef``
     - abstract with every occupied layer blocked
   * - ``bushlark_padlist.txt``
     - the pad list
   * - ``bushlark_clock_report.txt``
     - clock insertion (earliest and latest) and skew per domain and per SRAM at the three corners

Sign-off status
---------------

The chip is not signed off. Every figure in this section comes from run 15,
release 1.3: release 1.2's database rebuilt from an empty build folder, with
ECO 1 on it, taken to GDS, the hand-off views, the whole sign-off run and the
own checks. The verdict of its sign-off run is ``SIGNOFF OPEN``: the one
open item, the same as release 1.2's, is a fault of the check that counts
the ports on their bond pads as signal wires above Metal5. Setup and hold in
both modes at all three corners, clock-pin slew, slew and capacitance, DRC,
LVS, equivalence, the frozen check against release 1.2, gate simulation,
clock-domain crossings, the power grid, antennas and IR drop pass.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 15
   * - power at the testbench's workload, typical corner
     - reported
     - 127.0 mW
   * - static IR drop, worst rail
     - 3%
     - 0.95% (11.4 mV)
   * - setup, every mode and corner
     - 0 ns
     - +0.106 ns
   * - hold, every mode and corner
     - 0 ns
     - +0.0188 ns (fast corner)
   * - core clock insertion, slow corner
     - 3.5 ns
     - 2.663 ns (interface 1.535 ns)
   * - core clock skew, flops and SRAM clock pins
     - 0.6 ns
     - 0.567 ns slow, 0.379 ns typical, 0.270 ns fast (interface 0.408 ns slow)
   * - slew and capacitance, slow corner
     - Liberty's limits, 300 fF
     - no pin over
   * - signal routing layers
     - Metal1 to Metal5
     - no signal wire above Metal5; sign-off counts the 35 ports on their TopMetal2 bond pads (open, a fault of the check)
   * - SRAM antenna diodes joined to their pin on Metal2 or below
     - every diode
     - 1,020 of 1,034 (open)
   * - hold buffers
     - 8% of the cell area
     - 0.38% (298 buffers, and 2 delay cells of the ECO)
   * - scan chains, shift simulation of the final netlist
     - every chain
     - 55 passed, 0 failed

The clock figures come from the clock report of ``checks/clock_report.py``,
at maximum RC for the slow corner and minimum RC for the fast one. The open
items lie inside the chip, not at the ports, and the port timing above was
met in both modes. The hand-off views of ``make eco-handoff`` were built
from run 15's final database of ECO 1; ``runs/padlist.txt`` and
``runs/clock_report.txt`` are copies of its pad list and clock report.
