Testbench at 48 contexts and the walk queue's wrap
==================================================

Design review finding R7 names a testbench run at 48 contexts, which had not
been made: the bench could not change the number of contexts, and sign-off
builds the one design of 64. ``make sim-contexts`` now writes a copy of the
RTL, the bench and ``design.json`` into the build folder with ``CONTEXTS``
set in the RTL package and in the reference model
(``tests/contexts/copy_design.py``, which fails unless it finds exactly those
two definitions), and runs one bench run of the copy in the simulator
(``CONTEXTS_TEST``, ``limits`` by default). With ``CONTEXTS=64`` the copy's
limits run passed, as on the sources. The copy script refused 50 contexts
(``outside 48 to 64 in steps of four``) and a design list without the
reference model (``expected CONTEXTS in the RTL package and the model,
found 1``), each with exit 1.

First runs at 48 contexts
-------------------------

On the RTL of commit 04e7d59, ``+test=workload`` failed with 27 errors:
names came out with ``sni_tid`` unknown and status 2, releases named an
unknown context, and the walker's assertion on its queue fired (lines
shortened, paths given in the checkout)::

   ERROR: rtl/hre_walker.sv:215: [ProcAssertFail] concurrent assertion failed
   ERROR [cycle 2363] sni_ beat 0 of tid 16 status 0 name "ullwl0-y2.v-..." (59 bytes): expected data ...
     seen data 0000000000000000 keep 00 last 1 tid x user 2
   ERROR [cycle 2365] release: expected context 16, seen x

The walk queue has one entry for each context, 48 here, and its head and
tail indices are 6 bits wide. They counted on past 47 to 63, where no entry
exists, so the 49th walk request was lost and the walker read an entry that
was never written. At 64 contexts the indices wrap at the end of the queue by
themselves.

Fix
---

``hre_walker`` now steps both indices through a function that wraps at the
last entry when the queue's size is not a power of two, and counts on
otherwise. At 64 contexts this elaborates to the same logic as before:
synthesis of the changed RTL gave a netlist identical byte for byte to the
one of commit 5194cec (MD5 9e37dbc2...), and ``make gds eco THREADS=8``
from a clean clone with the change gave final DEFs of both revisions
identical to those of run 010 (MD5 4d15416f... and 6deb1630...). The GDS
files have the same size and differ only in the date fields of the library
and of its 218 structures (219 records, read with a short script). The
sign-off runs of run 010 therefore stand for the layout of the changed RTL;
the RTL itself was judged by sign-off's design, bench, mutants, coverage,
equiv and rtl checks again (below).

Runs at 48 contexts with the fix
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - errors
   * - ``workload`` (seeds 1 and 2), ``random`` (seeds 1 and 2), ``cut``
     - pass
     - none
   * - ``limits``
     - fail
     - 25, all in directed expectations: the range tests send to contexts
       54 to 63, which are out of range at 48 and get SKIPPED from both the
       design and the model. The first section, a whole ClientHello for
       context 48, got SKIPPED and no name, as R7's rule says. The run stops
       at 25 errors, so its later sections did not run.
   * - ``short``
     - fail
     - 25, directed expectations for contexts 48 and up; stopped at 25
   * - ``busy``
     - fail
     - 11, directed expectations for contexts 48 and up
   * - ``walker``
     - fail
     - 6, directed expectations for contexts 48 and up
   * - ``registers``, ``resets``
     - fail
     - 2 each: CONFIG reads 0x00000c30 (12 macros, 48 contexts), and the
       bench expects the 64-context value 0x00001040

In every failing run all errors are of those two kinds (``model check``
lines and the CONFIG value); no verdict, name or release of the design
differed from the model's. The directed runs were written for 64 contexts;
they were not changed, so at 48 they stay failing runs of this target,
outside CI and sign-off. The R7 rule that an index at or above the number
of contexts gets SKIPPED is shown for one record; that such a record leaves
context 0's words alone is not checked.

Sign-off checks of the changed RTL
----------------------------------

In the clean clone with the change, after ``make gds eco THREADS=8``:

.. code-block:: text

   signoff run signoff/hre.toml --only design,bench,mutants,coverage,equiv,rtl -j 7 --out build/signoff/partial_hre
   signoff run signoff/hre_eco.toml --only design,bench,mutants,coverage,equiv,rtl -j 7 --out build/signoff/partial_eco

Both ended in ``SIGNOFF PARTIAL`` with all six groups passed (``rtl`` in
337 s and 302 s). Coverage was 99.27% of lines and 99.33% of branches on
the base revision, and 98.95% and 99.12% on the ECO revision. The other
groups of sign-off read only the layout, which is the one of run 010.
