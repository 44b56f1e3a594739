Engineering changes
===================

Each release after 1.1 is a change on the layout of the release before it,
and keeps its own files, so that you can read one change at a time. Make
applies the patches of every release in order to a copy of the sources and
runs the stages of each release on the database that the one before built.

=======  =====================  ==========================================
Release  Files                  Change
=======  =====================  ==========================================
1.2      ``eco/*.patch``,       SAT flags of ``STATUS``, new cells placed on
         ``eco/*.tcl``,         the release 1.1 layout, and the spare cells
         ``eco/mutants.txt``
1.3      ``eco/release_1.3/``   RESET_SEEN cleared only after a ``STATUS``
                                read, WRITE_ERROR on unnamed addresses, in
                                metal alone on the release 1.2 spare cells
=======  =====================  ==========================================

The files of release 1.2 stay as they were released, since they rebuild the
start of release 1.3. ``release_1.1.sha256`` and
``release_1.3/release_1.2.sha256`` hold the checksums of the routed netlist,
GDS and DEF of each start, which ``make check-start`` compares with the
rebuilt ones. The specification's sections on each change give the stages.
