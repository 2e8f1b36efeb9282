# ---------------------------------------------------------------------
# base.mk
# Release build that the metal-only change starts from
# ---------------------------------------------------------------------

# Commit of the release whose routed databases the change is made on,
# and the thread count that its release build ran at. The base is rebuilt
# at the same count, because the flow promises an equal layout only there.
# Release 1.2 (run capelin-27) is the base of release 1.2.1.
ECO_BASE_COMMIT := 48fcadd
ECO_BASE_CORES  := 8
