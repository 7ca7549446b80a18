Setup repair at placement
=========================

After the strip broadcasts were registered, the placed layout still missed
setup in hi at SS by 124.8 ps over 125 endpoints (run place-3), with ideal
clocks and placement parasitics. The placer's own timing repair buffers the
long nets across the strip, but leaves many of them driven by weak cells.
Setup in lo was met.

The fix runs a setup repair of its own on the placed layout, right after the
placer's buffering (``flow/place_repair.tcl``, hooked in by
``POST_RESIZE_TCL`` with ``SETUP_SLACK_MARGIN`` at 0 in ``flow/config.mk``).
It estimates the wires from the placement and repairs setup with the
router's own sizing and buffering. The cell count stays about the same, and
the SLVT share after it is 5.1%.

Both rows come from ``make place-timing`` at SS with ideal clocks. Between
them the RTL changed only in the combine of the test mux (see *Clock tree
rounds*), and the flow gained the repair.

============ ========= ========= ========= ========= ==========
Run          hi WNS ps hi TNS ps hi ends   lo WNS ps SLVT share
============ ========= ========= ========= ========= ==========
place-3      -124.8    -5,240    125       0.0       not taken
place-4      -4.4      -9.6      3         met       5.1%
============ ========= ========= ========= ========= ==========

Three hi endpoints still fail at placement, by up to 4.4 ps, and whether the
repair after the clock tree closes them was not checked in this run. The
paths behind them were not recorded here. Hold at placement was not taken,
and the cell count and area of place-4 were not written down, beyond seeing
that they were about the same as before.
