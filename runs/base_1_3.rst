Base of release 1.3
===================

Release 1.3 is a metal-only change on the routed layout of release 1.2, so its base must be that
layout and nothing else. ``make base`` (``flow/base.mk``) writes the tree of commit ``05393a2``, the
judged commit of release 1.2, into ``build/base/source`` with ``git archive`` and runs that
release's own ``make flow`` there, with its own build folder. It reads release 1.2's RTL,
constraints, flow scripts and settings and nothing of the present tree, and needs the commit in the
clone's history but no network. The base rebuilds only when ``BASE_COMMIT`` changes.

The first build ran in the working checkout of ``a54aff1`` while the bench runs of this release
shared the machine. Synthesis and the flow from floorplan to GDS took 7 minutes 52 seconds on four
threads.

Against a build of ``05393a2``
------------------------------

The reference is the build of ``05393a2`` that gave the release 1.2 record, made from a clean clone
with an empty build folder earlier on this machine. ``make base-compare`` compares the two final
layouts::

    cmp build/base/source/build/flow/final/tjd.def /var/cache/rel12/tjd/build/flow/final/tjd.def
    python3 scripts/gds_compare.py build/base/source/build/flow/final/tjd.gds /var/cache/rel12/tjd/build/flow/final/tjd.gds
    GDS EQUAL: 8681947 and 8681947 records, dates aside (97f7c8b8a0c2042a, 97f7c8b8a0c2042a)

.. list-table::
   :header-rows: 1

   * - File
     - Against the release 1.2 build
   * - ``final/tjd.def``
     - equal, byte for byte
   * - ``final/tjd.gds``
     - equal record for record (8,681,947 records), except the library and structure headers,
       which hold the time of writing
   * - ``final/tjd.v``, ``final/tjd.spef``, ``final/tjd.lef``
     - equal, byte for byte
   * - ``6_place.def``, ``scan_chains.txt``
     - equal, byte for byte

The GDS files differ only where the writer stamps the date, so the base is release 1.2's layout.
``scripts/gds_compare.py`` was seen to fail on the patched GDS, which differs in 6,979 records.
No sign-off run was made on the base itself, since its layout is the one that release 1.2 signed
off.
