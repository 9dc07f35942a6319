Supply taps at the die edge
===========================

Release 1.0 of the top has its twenty supply pins on the outermost
TopMetal2 straps, up to 28 um inside the die edge. On each edge the
outermost strap belongs to one rail (``VDD`` on the north edge, ``VSS`` on
the south edge), so the other rail's five pins lie behind it. TopMetal2 is
the top's highest layer, so the chip's supply ring cannot reach those ten
pins without crossing the other rail. Release 1.1 moves every supply pin
to the die edge by a metal-only ECO on the routed database of release 1.0.
No cell moves, and the logic, the outline and the signal pins stay as they
are.

The ECO is ``eco/supply_taps.tcl``, run by ``make top-taps`` on a copy of
the top's routed database before it: until release 1.5 the second ECO
round's (``build/fte_top_eco/final.odb``), since release 1.6 that of the
band step (``build/fte_top_band/final.odb``, ``eco/supply_band.tcl``),
which follows a third ECO round and routes again any signal net on
TopMetal2 between an edge and the strap behind the outermost one. Its
results are in ``build/fte_top_taps``, and ``signoff/fte_top_taps.toml``
signs them off against the top's own limits.

Structure
---------

Each edge gets ten TopMetal2 stubs, 20 um wide, running north-south from a
strap to the die edge, five for each rail:

- The outer rail's stubs join the outermost strap and run to the edge.
- The inner rail's stubs join the strap behind it, run across the
  outermost strap through a gap cut in that strap, and on to the edge.

The inner stub clears each cut end of the outer strap by 5 um, so a gap is
30 um wide. It runs through the whole width of the strap (4 um on the north
edge, 22 um on the south edge, where both the pdngen strap and the widened
strap over it are cut). Each stub overlaps its own strap over the strap's
whole width, so the lengths below run from the strap's far side.

.. list-table::
   :header-rows: 1

   * - edge
     - outer rail, strap y (um)
     - inner rail, strap y (um)
     - outer stub length (um)
     - inner stub length (um)
   * - north
     - ``VDD``, 1,657.78 to 1,661.78
     - ``VSS``, 1,627.78 to 1,631.78
     - 31.88
     - 61.88
   * - south
     - ``VSS``, 7.78 to 29.78
     - ``VDD``, 37.78 to 55.78
     - 29.78
     - 55.78

A pin shape is the stub's last 4 um at the die edge (20 x 4 um), where the
chip's ring connects. The sign-off feeds its grid and drop analysis at the
pin shapes, so it sees the stubs' resistance as the chip will. Each rail
keeps one pin (``VDD`` or ``VSS``) with ten shapes, five on each edge, and
every shape touches the die edge.

Positions
---------

The outer rail's stubs stand where the 1.0 taps stood, at a tenth, three
tenths, half, seven tenths and nine tenths of the core width from the
core's west edge, so that each feeds its strap in both directions. The
gaps, with the inner rail's stubs in them, lie midway between the outer
stubs (two, four, six and eight tenths), where the current along the strap
turns and little of it flows, and the fifth at 0.98 of the width, near the
strap's east end. Each piece of a cut strap is then fed from a stub near its
middle. A first arrangement, with each gap 5 um east of an outer stub, fed
every piece from one end, and the piece east of the last gap from none:
the top's drop on ``VSS`` rose from 0.804% to 1.046% at lane 3, over the
top's limit of 1% (``runs/supply_taps.rst``).

A stub's position is its centre, on the 5 nm grid. The script tries
offsets of 0, +1, -1, +2, -2 um and so on from the nominal position, up to
30 um, and takes the first at which the stub comes within 5 um of no
TopMetal2 shape of the other rail or of a signal net, and an inner stub's
gap lies inside the outer strap. The cut straps themselves are exempt, since
the gap removes them. A TopVia2 array of the outer rail in the gap would
leave TopMetal2 of that rail under the inner stub, a short, and the via's
whole extent, its enclosure included, is kept out. If no offset serves, the
script stops and names the stub. It also stops if an outer stub comes
within 5 um of a gap.

The straps are found by query. On each edge the horizontal TopMetal2 shape
nearest the die edge belongs to the outer rail, and the shape of the other
rail nearest the edge is the inner strap. Every shape of the outer rail
that overlaps the outermost one in y is cut (on the south edge that is the
pdngen strap and the widened strap laid over it).

Design rules
------------

TopMetal2 needs 2.0 um of space, or 5.0 um beside a line wider than 5 um
over a parallel run of more than 50 um (the technology LEF's spacing table,
and TM2.bR among the recommended rules). The stubs keep 5 um to the cut
ends, which face them over 4 or 22 um, and an outer and an inner stub
stand at least 250 um apart. An inner stub runs 56 to 62 um, but nothing
else runs beside it within 5 um, so both figures are met. Stub edges lie on
the 5 nm manufacturing grid.

Current path
------------

The cut straps stay joined to their rail. On the south edge each piece of
the ``VSS`` strap keeps the TopVia2 arrays at its TopMetal1 crossings, with
the lanes' TopMetal1 pins and with the top's own TopMetal1 straps. The
lanes' current still enters through the widened south straps, and the
gaps remove 150 um of the ``VSS`` strap's 3,330 um length. In release 1.0
the whole block draws 196.7 mW at full load (35.6 mW a lane) from 1.2 V,
and the top's grid drops 0.834% (``VDD``) and 0.804% (``VSS``) from the
pins to the loads at that power. The limit is 2% at 1.25 times full load,
which is 1.6% at full load, and the integration notes share that as 1.0%
for the top's grid and 0.6% inside a lane, both at full load. On the north
edge the ``VDD`` strap is 4 um wide and keeps its TopVia2 cuts to the
TopMetal1 straps between the gaps.

Signal wires
------------

Over the lanes the top has no horizontal layer but TopMetal2, so a signal
wire there that a stub crossed could not be routed again. The search
therefore treats every signal wire and via on TopMetal2 as an obstacle,
and the ECO reroutes no signal net. On the release 1.0 database eight inner
stubs moved 6 to 16 um off their nominal positions to keep clear of vias
and wires, and the ECO's log lists every offset.

Checks
------

``signoff/fte_top_taps.toml`` includes the top's locked limits. Its
``[frozen]`` table starts from that database and keeps the base layers
(the same cells in the same places), the logic, the outline and the signal
pins. Its goals hold cells added, removed and moved at zero. The floorplan
check (``scripts/check_floorplan.tcl``) holds each supply pin shape to the
north or south die edge, five a rail on each edge.
