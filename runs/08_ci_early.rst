Early sign-off in CI
====================

``make ci-flow`` now ends with the early sign-off run on the stitched database::

    signoff run signoff/fce.toml --early build/flow/5_2_stitch.odb --out build/ci/early -j 8

The stitched database is the first one in which the scan ports drive and are
driven by the chains, so the early run judges them too. Its best verdict is
SIGNOFF PARTIAL with exit 0. The target fails on a nonzero exit, on any other last
line, and on any item that failed. The output folder can be moved with
``EARLY_OUT``.

The whole target ran from an empty build folder in 8 minutes 13 seconds on 8
threads, while a routing run of 8 threads shared the machine. The early run took
47 seconds of that::

    PASS  exceptions   3 of 3 items passed, 47 s
    PASS  constrained  19 of 19 items passed, 47 s
    PASS  sdc          27 of 27 items passed, 47 s
    figures: timed_endpoints=38330 exceptions=17 excepted_endpoints=1414 max_delays_ns=8
    SIGNOFF PARTIAL fce (not signed off): 4 passed; not applicable: placement; ...

============================== ===========
step                           time
============================== ===========
synthesis to scan stitching    6 min 20 s
CI checks and floorplan test   about 1 min
early sign-off                 47 s
whole target                   8 min 13 s
============================== ===========

The early run notes three exceptions in ``constraints/shift.sdc`` (lines 42, 44
and 46) that it cannot prove and that need the project's own proof or assertion.
No failing verdict was fed through the target, so its failure branches have not
been seen to fire.
