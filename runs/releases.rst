Releases
========

Each release is a commit whose clean checkout rebuilds the hand-off with
``make signoff``, a whole sign-off run recorded in ``signoff.csv`` at that
time, a ``signoff run --release`` on the same build, and the hand-off
manifest that ``make handoff`` wrote in that build. The manifests are kept
here as ``make handoff`` wrote them (``flow/handoff/manifest.py``), with the
commit that the build came from and the sha256 of every file. The repository
carries no tags: this list is the record of the releases.

Release 1.2 recorded its figures from the whole sign-offs of run a10's
build, and its fresh clone ran ``make signoff`` with ``--release``, so that
sign-off's record check compared every figure of the rebuilt layout with
the recorded ones (all equal) while it applied the release bars.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout and sign-off runs
     - hand-off manifest
   * - 1.0
     - 2188170 (release record); layout from 3657742, record 9a89058
     - route-14, signoff-6 (record), release-1 (``--release``), in
       ``release_1.0.rst``
     - ``releases/1.0_manifest.json``, written at 120077f
   * - 1.1
     - the commit of ``release_1.1.rst``'s last record; rel17 built it from a
       fresh clone of a5b2d73 (layout route-18, first built at 6336d85),
       record 8b4aa3c
     - rel17 (``make signoff``), signoff-9 and change-2's sign-off (record),
       release-3 (``--release``), in ``release_1.1.rst``
     - ``releases/1.1_manifest.json``, written by rel17 at a5b2d73
   * - 1.2
     - e5301a0 (release run); layout from 37e615b (run a10), checksum
       c082554; the commit of ``release_1.2.rst``'s last record carries the
       records
     - so-1050 and so-1150 (record, on a10's build), rel19 (``make signoff``
       from a fresh clone with ``--release``, both configurations), change-1050
       and change-1150 (the identification-code change routed on 1.2, with
       record), in ``release_1.2.rst``
     - ``releases/1.2_manifest.json``, written by rel19 at e5301a0

A change in metal on a block of an earlier release
--------------------------------------------------

Each release's ``eco/release_cells.sha256``, ``eco/`` change files and
sign-off configurations belong to its own layout. A change in metal on a
block of release 1.1 is therefore made from 1.1's commit (a5b2d73, whose
checksum is ``218b9ce2...`` over 836,159 instances): check that commit out,
commit the change under ``eco/`` on a branch from it, and build it there
with ``make metal-change`` and the change's sign-off, as the integration
notes describe. From release 1.2 on, the checksum and the change files are
those of the 1.2 layout, and ``make metal-change`` stops on a 1.1 database,
whose cells and places differ.
