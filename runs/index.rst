Runs
====

Every run that decided something has a record beside this table. Slack is the worst setup slack at SS with the
run's parasitics (placement: estimated wires and ideal clocks), in ps; hold is the worst hold slack at FF before hold
repair unless the record says otherwise. Area is the standard-cell area in um², macros left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - way-place-1
     - ``l1d_way``
     - ``4c69635``
     - placement, abstract
     - +2.2
     - 0
     - -35.5
     - 1,295 (probe)
     - not run
     - 809
     - :doc:`2026-12-20-way-place`
   * - way-place-2
     - ``l1d_way``
     - ``4c69635`` with a trial floorplan
     - placement, global route
     - +3.8
     - 0
     - not read
     - 5,528
     - not run
     - not read
     - :doc:`2026-12-20-way-place`
   * - top-place-1
     - ``l1d_cache``
     - ``48ded4c``
     - placement
     - -3.0
     - -3.0
     - +0.9
     - 112,000 (trial)
     - not run
     - 8,033
     - :doc:`2026-12-20-top-place`
