Releases
========

Each release is a commit whose clean checkout rebuilds the hand-off with
``make signoff``, a whole sign-off run recorded in ``signoff.csv`` at that
time, a ``signoff run --release`` on the same build, and the hand-off
manifest that ``make handoff`` wrote in that build. The manifests are kept
here as ``make handoff`` wrote them (``flow/handoff/manifest.py``), with the
commit that the build came from and the sha256 of every file. The repository
carries no tags: this list is the record of the releases.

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
     - the commit of its release record; layout from 6336d85 (route-18, in a
       checkout built clean at 18ebea4), record 0bbfad3
     - route-18, signoff-8 (record); change-1 and its sign-off; the
       ``--release`` run was stopped for memory before it ended, in
       ``release_1.1.rst``
     - ``releases/1.1_manifest.json``, written at 6336d85
