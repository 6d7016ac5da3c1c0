=====================
rx_timing release 1.1
=====================

Release 1.1 adds the frequency limit of the specification, section 4.4, as a
functional ECO on the routed block of release 1.0.1. The sources of release
1.0.1 stay as they are, so that make rebuilds its databases unchanged. The
changes to the RTL, the models and the tests are kept here as patches, which
make applies to a copy of the sources in ``build/eco/src``.

The patches are listed in the next table. Each is a unified diff against the
repository's root, applied with ``patch -p1`` in the order of their names.

================== ==========================================================
Patch              Content
================== ==========================================================
rtl.patch          FREQ_LIMIT register, clipped and registered frequency
                   word, conditional integration, STATUS.LIMITED
verification.patch reference model, bench model, testbench, directed cases
                   and the bench's run list for the limit
================== ==========================================================

The ECO itself is flow/eco.mk with the scripts in flow/eco. The added logic is
written in flow/eco/limit_logic.sv against the nets of the routed strip,
synthesized alone and stitched in by flow/eco/stitch.tcl. Sign-off proves the
result equal to the patched RTL's own synthesis (signoff/rx_timing_eco.toml).
