Clock tree, routing and GDS
===========================

The placed design of commit b28d42c (51,957 cells after synthesis) was taken
through the clock tree, global and detailed routing, fill and the GDS merge
in 21 runs. Timing is from the flow's own reports at SS and FF with 5% OCV;
"GR" is with global-route parasitics and "ext" with extracted parasitics of
the routed layout. Overflow is in tracks over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - change
     - setup WNS (ps)
     - hold (ps)
     - overflow
     - core_clk insertion / skew (ps)
   * - 0
     - place
     - baseline (record 002)
     - -33.0 (scan-enable pins)
     -
     - 1,968 (estimate)
     -
   * - 1
     - place
     - one region per bank channel at its mouth; report with scan_en at 0
     - -2.0
     -
     - 183 (estimate)
     -
   * - 2
     - cts
     - first tree, macros hung on the nearest leaf
     - +31.8
     - +14.9 (FF)
     -
     - 430 / 111
   * - 4
     - cts
     - BUFx12 to BUFx24 only, one buffer at each macro clock pin
     - +33.9
     - +15.0
     -
     - 349 / 41
   * - 6
     - groute
     - 30% density strip along the band's north edge
     - +84.1
     - +14.7
     - 119
     - 369 / 50 GR
   * - 10
     - cts, groute
     - SLVT tree buffers, macro feeds picked by measured arrival
     - +33.5
     - +15.0
     - 72
     - 346 / 59 GR
   * - 11
     - groute
     - lower track reserves on M2 to M7
     - +57.4
     - +15.0
     - 7
     - 348 / 62 GR
   * - 13
     - droute
     - the two 64x28 macros a row apart (2 M4 spacing markers before)
     - +34.9 GR
     - +15.0
     - 17
     - 368 / 82 GR
   * - 18
     - finish
     - regions mostly in the band, with the strips
     - +62.7 ext
     - +6.8 ext (FF)
     - 0
     - 309 / 50 at SS (check script)
   * - 19
     - sign-off
     - slack, electrical and clocks groups on run 18
     - +214
     - +7.0 (FF)
     -
     - clocks pass
   * - 20
     - finish
     - port buffers; repair of slew and load after the tree and around the
       global-route repair
     - +63.3 ext
     - +11.3 ext (FF)
     - 0
     - 305.8 / 40.5 at SS, 210.9 / 34.4 at FF
   * - 21
     - sign-off
     - slack, electrical and clocks groups on run 20
     - +75.9
     - +11.3 (FF)
     -
     - clocks pass

Run 20 has no router marker and no antenna violation, and 69,969 standard
cells after routing (1.08% SLVT, 8.74% LVT, 90.18% RVT). About 6,800 of the
cells added after synthesis are hold buffers, most of them on scan shift
paths, because ``scan_en`` is left free in the flow.

Causes and fixes
----------------

The first tree clocked macro 7 at 430 ps. A macro clock pin takes 25 fF and
two macros hung on one small leaf buffer that also drove three registers.
Taking the macro clock pins off before the tree and feeding each from its
own buffer at the pin, on a tree net whose arrival suits it, brought the
macros within 12 ps of the register mean and the skew to 35 to 41 ps. The
tree was still seven to eight levels at about 45 ps a level in LVT, so SLVT
buffers for the tree alone (754 cells) took 30 to 40 ps off the insertion.

The global-route overflow was horizontal (M4, M6, M2) along the band's north
and south edges between the inner channel mouths, where both write lanes and
the channel outputs turn toward the middle of the band. A 30% density strip
15 um high along those edges, then lower reserves on the upper layers, took
it from 316 to 7. The last tracks sat at macro-edge gcells where a pair of
M6 straps leaves one to three tracks, and they cleared once the channel
registers were placed mostly in the band.

Sign-off's electrical check on run 18 found 118 pins of write-bus buffers
over the 320 ps slew limit at SS (391 ps worst) and 69 ``csr_`` inputs that
met logic with no buffer. Port buffers and slew repair after the tree and
around the global-route repair cleared both in run 20.

Not checked
-----------

Zero overflow holds by a few tracks, so a changed placement can bring one or
two back, and the global-route stage then stops. Hold at FF is +7 to +11 ps
on the macro write-data pins, whose 50 ps hold comes from a typical-only
model (estimate). Results move by 20 to 40 ps with any placement change. The
congestion picture (``doc/pictures/route_congestion.png``) is OpenROAD's own
global route of the DEF; macros read about 90% there because M1 to M4 are
blocked over them.
