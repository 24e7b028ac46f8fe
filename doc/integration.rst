Bushlark-MVE integration notes
==============================

Bushlark-MVE is a packaged die with 49 pads that sits beside the host encoder
on the board. This page tells you how to connect it, bring it up and program
it. The pins, packets and records are specified in the interface page.

Board connections
-----------------

.. list-table::
   :header-rows: 1

   * - pins
     - connect to
   * - ``core_clk``
     - the host's 135 MHz PLL output, five times the sample clock
   * - ``ifc_clk``
     - the 27 MHz board clock buffer that also clocks the host's port logic
   * - ``pix_*``, ``res_*``, ``irq``
     - the host, on ``ifc_clk``
   * - ``core_rst_n``, ``ifc_rst_n``
     - active-low resets, either or both
   * - ``test_mode``, ``scan_en``
     - ground in the application
   * - core supply pads (``VDD``, ``VSS``), one pair on every side
     - 1.2 V core supply
   * - I/O supply pads (``IOVDD``, ``IOVSS``), west, north and east
     - 3.3 V I/O supply

The port budgets assume the host's clock-to-output and board trace take up to
24.1 ns of the 37.04 ns ``ifc_clk`` period on the pixel port, 16.7 ns on
``res_ready``, and that the host needs its result inputs 14.8 ns before its
capturing edge. Outputs are specified into 10 pF.

Bring-up
--------

1. Start both clocks and hold a reset pin low for at least two cycles of the
   slower clock.
2. Release the reset. Wait for ``pix_ready``.
3. Send a configuration packet, then the picture's data packets in raster
   order, starting at macroblock (0, 0).
4. Read records from the result port. Each is ten bytes, in macroblock order.

After any reset, repeat from step 3. A record that was only partly read when
the reset came is lost, and its bytes must be dropped.

Test
----

With ``test_mode`` at 1 the chip has eight scan chains, entered on
``pix_data[7:0]`` and leaving on ``res_data[7:0]``. ``scan_en`` at 1 shifts
them at up to 20 MHz on both clock pads. The SRAMs are not scanned.
