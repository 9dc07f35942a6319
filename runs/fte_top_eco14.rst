Top ECO on the release 1.3 layout: pin swaps, weak drivers and estimates
=======================================================================

Release 1.3 (commit 6bc7e42) missed setup at the top by 0.641 ns at slow.
Its detailed route read -0.781 ns, and the two ECO rounds -0.838 and
-0.652 ns (runs/fte_top_route13.rst). This record follows the ECO
(``flow/common/eco.tcl``) on that routed database. Every trial below
started from the release 1.3 build's ``build/fte_top/droute.odb`` and its
extraction. The release 1.4 build (runs/release.rst) reached a
byte-identical ``droute.odb``.

Three faults of the ECO
-----------------------

* **Pin swaps kept their old wires.** The ECO routed again only the nets
  of new, resized or moved cells, and a pin swap changes none of these.
  Release 1.3's rounds swapped pins on 62 and then 39 cells. The second
  round routed no net again, yet its repair counted the swaps. The ECO now
  also routes again every net that moved onto another cell's pin.
* **Repair read its own edits without wire.** With no source of
  estimates set, repair read each net that it changed on wire load models,
  with no wire (EST-0027). Release 1.3's first round read itself as mended
  to -0.202 ns, and its extraction read -0.838 ns.
* **A weak gate drove a long wire.** A ``nor2b_2``, the strongest cell of
  its kind, drove 500 um to ``u_xform.g_unit[1].product_high_re[24]``: 148
  fF in 0.82 ns. The product register stood at x = 1,606 um, and its logic
  between 2,112 and 2,420 um. The far-buffer step moves only buffers that
  are already there.

Trials
------

All of these ran at 8 threads, except where 6 is noted.

``eco_estimates_trial``: ``estimate_parasitics -placement``, then the
extraction read again, over the whole round.

* On the routed top, a buffer beside the ``nor2b_2`` took that endpoint
  from -0.781 to -0.119 ns before any other repair.
* The first round (6 threads) ended at -0.378 ns extracted.
* The second round stopped at the end of its incremental global route on
  congestion (GRT-0116, 60 nets).
* On the lane, every ``insert_buffer`` of the round stopped with EST-0104.

``eco_source_trial``: ``est::set_parasitics_src placement`` at the start
of each round, on the lane. Hold repair read a miss as mended that was
not. A hold buffer on a net of several loads had the rest of that net
estimated at 0.196 pF, against 0.073 pF extracted. Repair then read the
2 ps miss at ``u_trig.u_macro/A_DIN[11]`` (fast) as +0.425 ns, and left it.
With the hold margin of 0.02 ns both rounds ended at -0.003 ns of hold at
fast, and with 0.04 ns at -0.002 and -0.005 ns. Release 1.3's lane had
+0.022 ns.

The rules of commit 9cf6e7f:

* pin swaps routed again;
* a gate of drive 2 or less whose one load, not a buffer, is over 100 um
  away on a setup-violating path gets a ``buf_8`` beside it;
* hold repair first, without estimates;
* then, only if setup misses, the estimates' source set to placement and
  setup repair;
* the incremental global route may end with congestion.

With these rules both of the lane's rounds gave databases byte-identical
to release 1.3's (``make lane-eco`` in the development build). On the top
(``eco_9cf6e7f``):

* The first round buffered two nets at their drivers: the ``nor2b_2``
  above and a ``nor2_2``.
* The first round ended at -0.345 ns extracted, and the second at
  -0.197 ns.
* ``signoff run signoff/fte_top_taps.toml`` on its supply-tap database
  passed every check but slack: setup -0.185 ns and hold +0.012 ns at slow,
  with LVS clean on the swapped pins.
* The miss had moved to the peak search's divider: 26 registers of
  ``u_peak.remainder``, worst ``remainder[19]``.
* At detailed route that endpoint read -0.167 ns. The first round's pin
  swaps made it -0.345 ns, and the second round's took it back to
  -0.197 ns.

The divider's remainder is a loop. Its path runs through a 37-bit
subtraction, the sign, a fanout tree of 36 selects (0.6 ns) and the
select. That is about 36 cells in ``o21ai_1``, ``a221oi_1``, ``xor2_1``
and ``xnor2_1``, of which the kit has one size each.

``eco_skew_trial`` and ``eco_0e0848b`` (commits f08fe7c and 0e0848b):

* The rule: a register that missed setup got a ``dlygate4sd1_1`` on its
  clock pin when the paths that it launched had 0.4 ns to spare (0.6 in
  the first) and its hold check 0.15 ns (0.2).
* The delay cell added about 0.16 to 0.19 ns at slow and 0.09 ns at fast.
* Results: -0.097 and -0.017 ns after the two rounds. The trial ran at 6
  threads and read -0.023 ns after the second round.
* The last miss was ``remainder[6]``, a low bit whose own launches had
  0.11 ns.

Its first round swapped 30 pins. Two were on the divider's loop: an
``and3_1`` from input A to C, and an ``o21ai_1`` from A1 to A2. That took
``remainder[6]`` from +0.017 to -0.074 ns.

``eco_814860d``: the same rules without pin swaps. The first round ended
at **+0.006 ns** extracted, with hold +0.018 ns at slow and +0.022 ns at
fast. The second round had nothing to repair.

* It clocked 29 registers later through 15 delay cells.
* Their clock arrivals reached 3.257 ns at slow, read in the top's own
  session on the flow's extraction.
* The flat minimum is 2.495 ns, in lane 0 (release 1.3's flat timing), so
  that is about 0.762 ns of core skew against the limit of 0.6 ns. Flat
  timing itself was not run on this trial.
* The divider's registers already sat at 2.91 to 2.98 ns (release 1.3's
  flat timing), against a latest arrival of 3.095 ns under the limit. No
  delay cell fits.
* Useful skew was therefore taken out again (commit eda1a83). Pin swaps
  stay off.

The release build of eda1a83 is the ECO without skew and without pin
swaps (runs/release.rst).

Not tried
---------

* A fanout tree for the divider's select. The path spends 0.6 ns from the
  sign's ``xnor2_1`` through a ``buf_2`` and two ``buf_16``; repair's
  buffer moves are off in the ECO.
* Room for useful skew under the skew limit. This means a later clock at
  the lanes' pins, which moves every lane port budget.
* A third ECO round.
