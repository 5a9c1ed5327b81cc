Number of contexts
==================

The block holds 64 contexts of 2 KB in 16 buffer macros, and every netlist
since the first one (run record First placement at 850 MHz) was built with
that count. The requirements let the count settle between 48 and 64 in
steps of four (12 to 16 buffer macros) after trial synthesis. The figures
below were made after the RTL freeze and the run Sign-off of the frozen RTL,
to record with figures why the count stays at 64. They were not made before
the first synthesis.

What was run
------------

The frozen RTL of commit 039ca63 was copied three times into the build
folder, and in each copy only ``CONTEXTS`` in ``rtl/hre_pkg.sv`` was set, to
48, 56 and 64 (the last as frozen). The package derives
``MACROS = CONTEXTS / 4``. The buffer bank instantiates ``MACROS`` macros and
derives its channel count from it (6 channels for 12 macros, 8 for 14 and
16). The range merge keeps a 2-bit phase
register and the walker one walk-queue entry for each context. The range
list, the two context-state macros and the SNI queue do not depend on the
count. Each copy was synthesized at the slow corner by the Makefile's own
synthesis rule, with the synthesis script and constraints of commit
039ca63::

    make BUILD=build/ctx/c48 RTL_FILES="build/ctx/c48/rtl/hre_pkg.sv ..." THREADS=4 synth

The files were given in the order of ``design.json``. All three runs ended
without error. The 64-context copy gave the same netlist, line for line
after its header, as ``build/hre/synth/hre.v`` of the frozen build.

Cells and macros were counted from each netlist by cell name, kit standard
cells apart from the memory macros. The counts agree with the summaries that
the synthesis script writes::

    48 contexts   standard_cells 49901   macros 16   area_cells 7850.0 um2
    56 contexts   standard_cells 51151   macros 18   area_cells 8144.0 um2
    64 contexts   standard_cells 51780   macros 20   area_cells 8216.6 um2

Results
-------

The placed figures at 48 and 56 contexts are estimates. They scale the
synthesized count by the frozen design's ratios: ``build/hre/place.v`` holds
62,055 standard cells after placement (it contains no tap cells), 1.198 times
the 51,780 of its netlist, and ``build/hre/final.v`` holds 70,681 after the
clock tree and routing without its 11,079 tap cells (Sign-off of the frozen
RTL), 1.365
times. Macro area is taken from the kit's LEFs, as in the Outline section of
the specification.

.. list-table::
   :header-rows: 1

   * - figure
     - 48 contexts
     - 56 contexts
     - 64 contexts (frozen)
   * - buffer macros
     - 12
     - 14
     - 16
   * - all macros
     - 16
     - 18
     - 20
   * - bank channels
     - 6
     - 8
     - 8
   * - standard cells after synthesis
     - 49,901
     - 51,151
     - 51,780
   * - registers after synthesis
     - 13,767
     - 14,453
     - 14,621
   * - standard-cell area after synthesis
     - 7,850.0 um2
     - 8,144.0 um2
     - 8,216.6 um2
   * - macro area (LEF)
     - 35,949.9 um2
     - 41,535.9 um2
     - 47,121.9 um2
   * - cells after placement
     - 59,803 (estimate)
     - 61,301 (estimate)
     - 62,055
   * - cells after routing, without taps
     - 68,116 (estimate)
     - 69,822 (estimate)
     - 70,681

The register counts follow the RTL exactly. Each group of four contexts adds
84 register bits (a 2-bit phase and a 19-bit walk-queue entry for each), so
56 to 64 contexts adds 168. Each bank channel holds 259 registers (256 data
bits, two selects and a loaded flag), and 48 contexts has two channels fewer
than 56, so 48 to 56 adds 518 more, 686 in all.

Why 64 stays
------------

The requirements ask for 20 SRAM macros and for 64 contexts of 2 KB. Only 64
contexts gives 16 buffer macros, which with the range list, the two
context-state macros and the SNI queue make 20. The 6-bit ``rec_tid``
addresses 64 contexts, and at a lower count every index at or above it gets
SKIPPED (design review finding R7).

The cell count moves little with the number of contexts. Going from 64 to 48
contexts removes 1,879 synthesized cells (3.6%) and 367 um2 of cell area
(4.5%), while the macro area falls by 11,172 um2 (24%). About 50,000 placed
cells does not favour a lower count, because the estimate at 48 contexts
(59,803 after placement) is also above it. The requirements give their sizes
as estimates.

At 48 and 56 contexts synthesis warned that the walker's reads of its queue
can pass the end of the queue. The walk queue has one entry for each context,
and its 6-bit head and tail pointers wrap at 64. At 48 or 56 contexts a walk
pushed at a pointer past the last entry would be lost, and a pop there would
read an entry that does not exist. The frozen RTL is therefore correct only
at 64 of the counts that the requirements allow, because 64 is the only
power of two among them. Another count would need the walker's pointers to
wrap at the queue length. That change was not written, so its cells are not
in the table.

What was not run
----------------

Nothing after synthesis was run at 48 or 56 contexts: no floorplan, layout,
timing, testbench or equivalence. The placed figures at those counts are
estimates. The synthesis slack estimates (ideal clocks and wires by fanout,
-150, -246 and -174 ps at 48, 56 and 64 contexts) show no trend and were not
compared further. The counts of 52 and 60 contexts (13 and 15 buffer macros)
were not synthesized. The testbench run at 48 contexts that design review
finding R7 names remains not run, because the copies were only synthesized.
