Cluster ECO on extraction: edit stages and routing attempts
===========================================================

The ECO (``make cluster-eco-route``, physical flow guide, section Cluster ECO) was run on copies of two routed
clusters, each in a work folder of its own, outside ``make signoff``:

- ``build/e8``: the routed cluster of the clean run of ``5b2dbad`` (:doc:`signoff_clean_second`), whose tree
  nets shared names with their buffers;
- ``build/e9``: the routed cluster of the working run of ``d41f019`` (:doc:`signoff_working_d41f019`).

Edit stage
----------

.. list-table::
   :header-rows: 1

   * - copy
     - flow
     - before (extraction)
     - after the edit stage
   * - ``e8``
     - ``5990054``: repair on extraction, 10% slew, 10 ps setup and hold margins
     - setup -61.1 ps (TNS -2,183.5 ps), hold -10.5 ps SS and -11.4 ps FF, 345 slew and capacitance pins
     - setup +10.2 ps, hold +17.1 ps SS and +10.0 ps FF, 13 pins (ten of them the stall inputs that
       ``83e8fc3`` buffers at the tree stage); 277 buffers for 202 slew misses; 1,325 nets to route again
   * - ``e9``
     - ``9072042``: as ``e8`` with the clock balance on extraction first
     - setup -96.4 ps (the stall path), hold -4.8 ps SS and -15.4 ps FF (TNS -1,855.7 ps), 2 slew pins
     - the balance took 150 groups from -49.0 to +38.3 ps around the median to a 44.1 ps spread of the word
       groups (23 delay buffers added, 26 removed); after the repair hold +22.1 ps SS and +10.0 ps FF, 1 slew
       pin; setup -151.5 ps on the stall path alone (fixed at its cause by ``1fafe47``), the rest above
       -2.6 ps; 452 nets to route again

The ECO's own figures come from its session, with both corners and the extraction loaded and the changed nets
estimated from placement. Read once more after the edit stage, ``e9``'s storage registers all stood within
47.15 ps of the mean and FF hold at +6.1 ps (:doc:`cluster_clock_extraction`).

Routing
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - threads
     - what happened
   * - ``e7`` (placement-estimate ECO of ``10581e3``, session 7)
     - 3
     - stopped by hand at 30% of the router's first pass after 40 minutes
   * - ``e8``, first
     - 3
     - DRT-1231 on ``gen_deskew[3].u_deskew.read_data[12]``'s SE pin, 40% into the first pass (about 80
       minutes in); the stage had unrouted 3,527 nets whose pins had no preferred access point, not this one
   * - ``e8``, second (``1fafe47``, retry on DRT-1231)
     - 3
     - the same stop; the retry looked the pin up without the escapes that the database keeps in its names and
       ended the stage (fixed in ``b73d9fa``)
   * - ``e8``, third
     - 3
     - stopped by hand to give its cores to ``e9``
   * - ``e9``, first (``b73d9fa``)
     - 3
     - stopped by hand in the first pass, to run again at 14 threads once a working run's detailed route was
       stopped
   * - ``e9``, second (``b73d9fa``)
     - 14
     - DRT-1231 on ``gen_deskew[10].u_deskew.gen_word[10].storage[13]``'s SE pin at 40% of the first pass; the
       retry unrouted that net and routed again; stopped by hand in its second try to start the next attempt
   * - ``e9``, third (``f55d9ee``)
     - 14
     - before routing, 3,617 nets with pins without a preferred access point, 2,858 nets of cells beside the
       414 new and resized cells and 445 scan-enable nets unrouted. The first pass ended at 25,306 violations
       and the second at 3,681 (about 55 minutes in all); the third stopped at its start with DRT-1231 on
       ``gen_deskew[4].u_deskew.available[3]``'s data pin, a net that had kept its wires. The retry unrouted that
       net and began the whole route again: its first pass ended at 29,022 violations and its third pass
       stopped at its start once more, with DRT-1231 on ``gen_deskew[6].u_deskew.read_data[48]``'s scan input,
       another net that had kept its wires. The route was then stopped by hand at the session's end.

None of the stops fell near a changed cell: the flop of ``e9``'s first stop lies beside no new or resized cell.
Each pin belonged to a net that had kept its wires, and each stop came when the router first ripped up such
nets: in its first pass near a scan-enable pin, or at the start of its third pass, where it rips up every net it
had left alone, on a data pin. The router computes no access point for a pin of a net that it takes as routed,
as far as these stops show, so unrouting chosen nets moves the stop rather than removing it, and each retry
costs the whole route again (about 55 minutes to the third pass at 14 threads).

The next step is to route the ECO from its global route with every signal wire removed, as a whole detailed
route (1 h 52 min at 12 threads for the routed cluster of ``d41f019``), which leaves no net that the router
takes as routed. That puts ``make signoff`` with the ECO at about one hour more than without it.

Whole route (``8dfbfe5``)
-------------------------

``cluster_eco_route.tcl`` now unroutes every signal net, the clock nets included, and routes the cluster from a
new global route. Its steps up to the detailed route were run on ``e9``'s edited copy (``build/e9_grt``, 3
threads, the detailed route left out): 60 buffers without a load were removed and 45,302 nets unrouted, and the
global route ended with no overflow on any layer in 55 s (total wirelength 617,841 um, M2 to M4 at 29 to 31%
of their resources). The whole route itself first runs in the clean ``make signoff`` of ``8dfbfe5``.
