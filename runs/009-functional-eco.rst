Functional ECO on the routed layout
===================================

The ECO revision drops a context with MALFORMED when a fragment of the
recorded message gives another message length, where the base revision
truncates the fragment. The RTL change is ``eco/range_merge.patch`` in
``hre_range_merge``: in M2 the fragment class that the verdict rules read
turns malformed when the key equals the loaded state's, the length differs
from the loaded length and the context is assembling. ``make eco`` patches a
copy of the frozen RTL, synthesizes it for sign-off's equivalence, and runs
``flow/eco.tcl`` on the routed base layout (``build/hre/final.odb``).

The script builds the comparison from the registers' outputs, since no tool
computes a functional patch and copying the fan-in cones of the changed
registers would have copied the whole M2 update. The class register is the
only register whose input logic changes its meaning, and only its bit 0, so
the new logic forms that bit and takes over its loads in the verdict logic.

Timing of the added logic
-------------------------

The first version, on the layout of commit 039ca63, ended with an AND4 and an
AOI and left the ECO's own path the worst of the block at +17.4 ps in the
flow's timing. Two rewrites were read path by path:

.. list-table::
   :header-rows: 1

   * - version
     - worst setup at SS
     - worst path
   * - AND4 of all terms, then AOI21
     - +17.4 ps
     - update_phase through the phase terms, AND3 and AND4 of x1 drive
   * - NAND3 and OA31, x2 length trees, compare cells beside m1_msg_len
     - -41.1 ps
     - source_length's output (177 ps) drives 55 um to the compare cell
   * - compare cells beside source_length, a BUFx4 beside m1_msg_len
     - -11.2 ps
     - the length tree ends in OR3, NAND3 and OA31
   * - length tree ends in one NOR3, all early terms in one OR3, then OA21
     - +38.85 ps
     - the base layout's own worst path; the ECO's worst is +39.6 ps

The last version is the script as committed. On the layout with two read
paths (commit 2dfc500) it adds 82 cells, moves one pin of a repair buffer that
feeds only the verdict logic to the new bit, and routes 180 nets again, in
27 s. Global routing has no overflow, detailed routing leaves no marker and no
antenna fault, setup at SS stays at +42.96 ps with the ECO's worst path at
+78.8 ps, and hold at FF at +9.15 ps.

On that layout the class register's hold mux reaches its D pin through three
hold buffers. The first script only left in place a cell that drove the D pin
directly, and so moved the hold mux too, which would change the register's
own next state. It now traces the register's next-state cone (206 cells) and
leaves it in place (commit 2dfc500). Sign-off's equiv check on the fixed
script's layout passed.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - comparison
     - result
   * - patched RTL's synthesized netlist against the patched RTL
       (``make eco-equiv``)
     - equivalent
   * - ECO's routed netlist against the synthesized netlist (sign-off's
       equiv)
     - 14,896 of 14,896 registers, 141 outputs and 4,686 macro inputs proved
   * - ECO's routed netlist against the patched RTL (sign-off's rtl)
     - not finished: the machine stopped during the check, and the run
       record Walk request queue and sign-off of both revisions gives it for
       the next layout
   * - ECO's routed netlist against the patched RTL (the equivalence tool)
     - no answer (exit 2), with and without the base synthesis's stages as
       hints; the same call proved the routed base netlist against the frozen
       RTL in about a minute

The equivalence tool's log lines are kept in ``tools/README.rst``. Sign-off's
own equiv and rtl checks stand in for it on the ECO's routed netlist.

What was not run
----------------

The ECO adds no flop, so no new flop joins a clock leaf or a chain, and the
scan chains are the base layout's. No spare cells were placed. The ECO's
layout picture was not drawn: the layout viewer's selection needs its
graphical mode, which the build does not start.
