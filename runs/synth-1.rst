synth-1: first whole synthesis and the lane count
=================================================

The whole RTL was synthesized flat with Yosys (read_slang, ``synth -flatten -booth``, ``dfflibmap`` and ``abc -D 8138`` on the slow 1.08 V, 125 C Liberty), once with LANES = 4 and once with LANES = 3. The script was a scratch copy under build/ (not committed). The flow's own synthesis script replaces it. Scan, the clock tree, repair buffers and spares are not in these counts.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (13 macros included)
     - standard-cell area (um2)
   * - 4
     - 36,254
     - 616,720
   * - 3
     - 30,975
     - 532,966

Unit syntheses of the same RTL gave about 5,400 cells for each lane with its twiddle table and clock gates, 4,000 for the banks' control and 7,300 for the fit unit.

Placement adds repair and clock buffers, ties and spare clusters. For a block like this, that typically means 10 to 20% more cells; this design has not been placed yet, so that figure is not measured here. With that margin LANES = 3 gives about 34,000 to 37,000 placed cells and LANES = 4 about 40,000 to 43,500. Three lanes come nearest the planned 32,000, so LANES is set to 3 in ``rtl/iqc_pkg.sv``. A sweep then takes 88 slots of 1,024 cycles (90,112 cycles), and the bench's workload run measures exactly that.

After the change, the test inputs were regenerated with ``tests/cases/generate.py``. All eight bench runs passed at LANES = 3 (Verilator 5.046, seed 1). The standard-cell area of 533,000 um2 is above the plan's estimate of 480,000 um2, and scan adds more, so the outline must be derived again from this figure.
