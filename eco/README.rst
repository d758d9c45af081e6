.. ============================================================================
.. README.rst : scripts and patches of earlier changes on routed layouts
.. ============================================================================

=========================
Earlier ECOs of cte
=========================

The two folders below hold the scripts, patches and configurations of the
changes that were made on a routed database rather than by a new layout.
Each file is a copy of the file of the same path at the commit named in the
next table, where it runs. Neither folder is read by the build or by CI at
any later commit, and the present layout needs neither change.

=================== ======= ==================================================
Folder              Commit  Change and its run
=================== ======= ==================================================
``release_1_1/``    2870ccc release 1.1, the DSCP map as an ECO on release
                            1.0's routed database (``make
                            release-signoff RELEASE=1.1``)
``release_1_3/``    4ce15fc release 1.3, clear-on-read counters and ID
                            0x43544503 as a metal-only change on release
                            1.2's routed database (``make release-signoff
                            RELEASE=1.3``)
=================== ======= ==================================================
