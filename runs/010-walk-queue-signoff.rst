Walk request queue and sign-off of both revisions
=================================================

The testbench's short run sends 16 packets that each hold one whole 103-byte
ClientHello, back to back. They took 103 cycles for 64 beats and 16 records,
77.67% of the allowance of the throughput requirement. The write unit held one
walk request and kept ``seg_ready`` low until that message's last word write
was presented, so intake stopped after every COMPLETE. Commit 3c71385 queues
up to four walk requests in completion order, and intake stops only when all
four wait. The window then took 64 cycles (125.00), and the testbench now
fails below 100.

.. list-table::
   :header-rows: 1

   * - figure (bench check of sign-off, both revisions)
     - one walk request
     - four walk requests
   * - ``throughput_whole_pct``
     - 77.67 (not judged)
     - 125.00
   * - ``throughput_pct``, two workload runs
     - 111.70, 115.98
     - 119.76, 122.11
   * - ``throughput_complete_pct``
     - 110.69
     - 110.69
   * - ``verdict_latency_max``
     - 7
     - 7

With intake going on, the payload delay's ``current_left`` mutant no longer
slowed the completing-fragment window, and it survived the mutant check
(``survivor 103 (control)``). Its extra merge read still delays the walk by
five cycles. The interface now gives a name latency on an idle block, and the
short run times three single names against it (39, 44 and 38 cycles on the
RTL). On a copy of the RTL with the mutant the first took 44 cycles against
the limit of 40, and the next mutant check had no survivor.

Layout of the changed RTL
-------------------------

The queue adds about 100 cells after synthesis. The flow ran unchanged.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing of the final layout)
     - two read paths (record 008)
     - walk request queue
   * - standard cells after synthesis
     - 55,973
     - 56,074
   * - cell area after synthesis
     - 8,643.7 um2
     - 8,674.2 um2
   * - utilization at the floorplan
     - 52.42%
     - 52.45%
   * - setup at SS, core_clk
     - +42.96 ps
     - +99.52 ps
   * - hold at FF, core_clk
     - +9.15 ps
     - +10.53 ps
   * - core_clk insertion and skew at SS
     - 291.3 ps, 41.2 ps
     - 287.9 ps, 33.4 ps
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - scan chains
     - 8 of 1,861 to 1,862 flops
     - 8 of 1,869 to 1,870 flops

ECO on the new layout
---------------------

The ECO script of commit 2dfc500 ran clean on the new layout but left setup
at SS at -169.17 ps with 508 failing endpoints. The worst path runs from the
loaded state's sequence register through the key compare into the class bit,
and on through the M2 rules to ``source_start[7]``:

.. code-block:: text

   182.05  459.56 v u_range_merge.source_sequence[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   119.03  578.59 ^ eco_key_equal_12/Y (XNOR2x1_ASAP7_75t_L)
    76.62  655.21 ^ eco_key_equal_0_3/Y (AND4x1_ASAP7_75t_L)
    44.41  699.62 ^ eco_key_equal_1_0/Y (AND4x1_ASAP7_75t_L)
    46.58  746.20 v eco_key_differs/Y (NAND2x1_ASAP7_75t_L)
    61.51  807.72 v eco_kept/Y (OR3x1_ASAP7_75t_L)
    46.35  854.07 v eco_class_now/Y (OA21x2_ASAP7_75t_L)
    51.88  905.95 ^ rebuffer17233/Y (INVx1_ASAP7_75t_R)
    73.79  979.75 v rebuffer17234/Y (INVx1_ASAP7_75t_R)
   ...
  -169.17   slack (VIOLATED)

In the base layout the same path starts at the class register with 291.68 ps
of slack, so the ECO's logic added about 480 ps to it. Three causes were
read from the path. The compare cells sat beside the fragment's registers, so
each state register drove a long wire to them (182 ps clock-to-output, 119 ps
in the XNOR). The equal tree needed a NAND2 and an OR3 after its AND4 levels.
The class register reached the M2 rules through a pair of repair inverters
(126 ps). The script now places each key compare cell beside its state
register with the fragment's register driving it through a BUFx4, reduces
the 32 differ bits by OR4 cells straight into the OR4 that forms the kept
term, and removes the two inverters, so that the new class bit drives their
three loads. The sign-off configuration lists the two removed inverters
under the frozen check's exceptions, with that reason.

.. list-table::
   :header-rows: 1

   * - ECO script
     - cells added
     - pins moved
     - setup at SS (flow)
     - hold at FF (flow)
   * - commit 2dfc500
     - 82
     - 1
     - -169.17 ps, 508 endpoints
     - +10.53 ps
   * - buffered key compare, OR trees, inverters removed
     - 113
     - 3 (2 cells removed)
     - +80.62 ps
     - +10.53 ps

The worst path of the ECO revision is now the ECO's own, from
``m1_key[12]`` through the key compare, at +80.62 ps.

Sign-off of both revisions
--------------------------

Both revisions were rebuilt from a clean clone of commit b8b9a01 (the layout
scripts and RTL of commit 5194cec, with later changes to documents only):
``make gds checks netlist-sims check-handoff check-handoff-broken eco
eco-checks THREADS=8``, which are the steps of ``make signoff`` before its
two sign-off runs. The final DEF of each revision came out byte for byte as
in the earlier build of the same commit (MD5 4d15416f... for the base,
6deb1630... for the ECO revision), so the flow repeats exactly at eight
threads. The project's own checks all passed, each with its failing case
refused.

The two sign-off runs were then started side by side, each on 7 cores, with
the ECO revision in a folder of its own:

.. code-block:: text

   signoff run signoff/hre.toml --record -j 7
   signoff run signoff/hre_eco.toml --record -j 7 --out build/signoff/hre_eco_direct

This is what ``make signoff`` does one after the other. An earlier attempt
with two sign-off runs at once was ended by the machine for lack of memory,
and the next attempt was lost when the machine stopped; neither left a
result. Here the two took about 1 h 28 min together; the two times that free
memory was read during the runs, 13 GB and 20 GB of the machine's 47 GB were
available.

Both ended in ``SIGNOFF PASS``. The last lines of each report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2265 s
   PASS  ir           2 of 2 items passed, 4643 s
   PASS  routing      5 of 5 items passed, 5174 s
   SIGNOFF PASS hre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 305 s
           note: placement: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 2368 s
   PASS  routing      5 of 5 items passed, 5174 s
   SIGNOFF PASS hre_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked copy beside it;
the locked limits are included unchanged by ``signoff/hre.toml``. The main
items, as the two reports give them:

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - setup, func, SS
     - +112.3 ps, ``sni_tready`` to ``u_sni_queue.desc_count[4]``
     - +103.1 ps, ``u_range_merge.m1_key[4]`` to
       ``u_range_merge.source_start[7]``
   * - hold, func, FF
     - +8.8 ps, ``u_write.request[0].data[45]`` to macro 12's ``wd_in[45]``
     - +8.8 ps, the same path
   * - setup and hold, shift
     - +4.390 ns at SS, +8.8 ps at FF
     - +4.390 ns at SS, +8.8 ps at FF
   * - static IR drop, VDD and VSS
     - 1.660% and 1.813% (limit 2%)
     - 1.661% and 1.813%
   * - power on the workload, TT
     - 117.7 mW
     - 117.7 mW
   * - routing
     - 0 of 81,311 signal nets open, 0 shorts, 0 rule violations
     - 0 of 81,423 open, 0 shorts, 0 rule violations
   * - DRC deck
     - 258 rules on 227 of 1,131 windows, passed; 275,886 markers lie in
       15 rules that stock blocks break too, which the check does not judge
     - passed on the same windows; 275,924 such markers
   * - coverage, lines and branches
     - 99.27% and 99.33%
     - 98.95% and 99.11%
   * - cells, buffers and ties aside
     - 55,789
     - 56,397
   * - bench figures
     - workload 119.76 (and 122.11 in the second workload run), short
       166.96, two reads 111.63, complete 110.69, whole 125, verdict latency
       at most 7 cycles
     - the same
   * - ECO cells (frozen check)
     - not applicable
     - 113

The figures of both runs are in ``runs/signoff.csv`` (rows ``hre`` and
``hre_eco``). The project's own checks on the same layouts (``make checks``
and ``make eco-checks``) gave:

.. code-block:: text

   PASS core_clk slow: 14911 sinks (20 macros), insertion 287.9 ps (limit 350), skew 33.4 ps (limit 80)
   PASS ctl_clk slow: 70 sinks (0 macros), insertion 65.1 ps (limit 350), skew 6.2 ps (limit 80)
   PASS core_clk fast: 14911 sinks (20 macros), insertion 196.6 ps (limit 350), skew 27.1 ps (limit 80)
   PASS ctl_clk fast: 70 sinks (0 macros), insertion 41.9 ps (limit 350), skew 4.8 ps (limit 80)
   PASS SLVT share: 0.97% of 76358 cells, limit 25.0%
   PASS utilization: 52.45% at floorplan (cells 8674 um2, macros 47122 um2), target 52.0% +- 1.0
   PASS scan chains: 8 chains of 1869 to 1870 flops, 2 lockup latches, 6 synchronizer flops outside

Equivalence of the routed ECO netlist
-------------------------------------

With no reset named, the equivalence checker gave no answer on the routed
netlist of the ECO revision against the patched RTL (exit 2, no relation
found between the registers), as before on commit 2dfc500. With both resets
held low for four cycles it proved the two equal in about two minutes, and
``make eco-checks`` now runs that proof (commit 1572ee6; on the clone above
it passed without rebuilding the layout). A copy of the netlist with the
kept term's OR4 changed to an AND4 ended without an answer after the wall
budget of 1,500 s (exit 2), which the target takes as a failure; it gave no
trace of the difference. Sign-off's equiv check still proves the routed
netlist equal to the patched RTL's synthesized netlist register by register.

Bench cases added after the sign-off runs
-----------------------------------------

Two cases were added to the bench after the two whole runs above, each for
a pending row; the RTL and layout are unchanged.

Records in the release window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the two whole runs above, ``+test=busy`` gained a case for the last
open item of the free-order table in the interface: a fragment for a context
whose name has gone out, with its header from before the name's last beat to
after the release pulse. The reference model now lets such a record take BUSY
or the verdict of an idle context, the second only if the release pulse has
come by the verdict's cycle. The RTL and layout are unchanged.

.. code-block:: text

   release window: 2 records with their header in the window, 0 BUSY, 2 judged as idle

On a scratch copy of the RTL with the release pulse eight cycles late, the
run failed with ``record 14 (tid 32) judged COMPLETE as for an idle context
before its release pulse`` beside the release timing errors. With the pulse
two cycles late it passed, which the interface allows, since those verdicts
come after the pulse.

The BUSY outcome in the window was not reached.

Counter clear beside events
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=registers`` accepted a CLEAR written during SKIPPED traffic if any
cycle from two before the address handshake to six after the response
explained the count. A probe printed the cycles that did: in each of the four
trials exactly one, the core cycle before the control sample that first saw
``csr_bvalid`` high. That is the cycle that the interface gives (the core
cycle that starts at the ``ctl_clk`` edge at which ``csr_bvalid`` rises), so
the bench now requires it. A verdict fell in that cycle in all four trials,
and the clear won. On a scratch copy of the RTL whose clear took effect one
core cycle later, every trial failed:

.. code-block:: text

   ERROR [cycle 5885] COUNT_7 reads 102 after a CLEAR in traffic; the clear in cycle 5772 gives 103

Partial sign-off of the changed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hre.toml --only design,bench,mutants,coverage -j 6``
and the same for ``signoff/hre_eco.toml`` passed with both cases, in a clean
clone (``SIGNOFF PARTIAL``, 4 passed each, figures unchanged). The whole
sign-off runs of this record ran the bench without them.
