Clean rebuild and release 2.1
=============================

Commit 2eb1114 was cloned beside the working checkout, ``build/`` was linked to
an empty folder under ``/var/cache``, and ``make signoff RELEASE=1`` ran at the
default 8 threads. It rebuilt release 2.0's base of both levels from the RTL,
checked both final DEFs against ``eco/base_digests.txt``, built both ECOs and
the hand-off, and ran the sign-off command with the release bars on both ECO
configurations, then the project's own scripts on the ECO layouts.

The run's results are added below when it ends.
