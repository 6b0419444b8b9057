# Release 1.3, the start of release 1.3.1's metal-only change, and the
# checksums of its final DEF and netlist as recorded at its release run.
BASE_RELEASE=1.3
BASE_COMMIT=2f2d59b
BASE_DEF_SHA256=a7d108c185744c9248b3eb645d3748b3649111ff35b3fb189446f79a38833f49
BASE_NETLIST_SHA256=bd662ab74e7cca29f1f6df711b463e96a68d981385433a30caf0f0ba03573d7b
