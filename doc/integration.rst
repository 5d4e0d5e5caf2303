.. =============================================================================
.. integration.rst: notes for the chip that instantiates gva
.. =============================================================================

=================================
Bearberry-GVA integration notes
=================================

1 Views
=======

The block is handed over as the views of Table 1, which ``make`` builds from
the repository into ``build/gva``. None of them is kept in the repository.

.. table:: Table 1. Hand-off views

   ============================ =====================================================
   View                         File
   ============================ =====================================================
   layout                       build/gva/6_final.gds
   abstract                     build/gva/gva.lef
   timing model, per corner     build/gva/gva_slow.lib, gva_typ.lib, gva_fast.lib
   netlist after layout         build/gva/6_final.v
   parasitics, per corner       build/signoff/gva/parasitics/CORNER.spef
   constraints, per mode        constraints/gva_func.sdc, gva_shift.sdc, gva_mbist.sdc
   ============================ =====================================================

Each timing model is written in a session with its corner alone, from the
constraints without the driving cells of the slow library, so that the fast
model carries the fast clock-to-output times.

2 Supply
========

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip, and the
block draws nothing on it. VDD and VSS are taken from the chip's TopMetal2
straps through five taps per rail, one under each strap, at the coordinates of
the design specification, section 14. The chip must place a via stack from
each TopMetal2 strap down to the block's TopMetal1 strap under the tap. The
block's IR drop is budgeted at 1.6% of the supply at peak workload, so the
chip's own drop down to the taps adds to it.

3 Clocks and resets
===================

``clk`` enters at the middle of the west edge and ``clk_axil`` at the north
edge. ``clk_axil`` must be ``clk`` divided by two with rising edges aligned to
those of ``clk``, and the two are timed as synchronous clocks. The MAC and DMA
blocks balance their trees to the insertion delay measured on the final
layout (runs/ gives the figure of each run), which the specification limits
to 3.0 ns. Both resets are asserted asynchronously and must be held for at
least 64 ns.

4 Test
======

The 16 scan chains run from scan_in[i] to scan_out[i] at 25 MHz with
test_mode and scan_en high. Chain 15 holds the clk_axil flip-flops. The
memory BIST runs while mbist_en is high and reports on mbist_done and
mbist_fail; the core must be reset with ``rst_n`` afterwards.
