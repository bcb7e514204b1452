# Configuration lock ECO (not in the design)

`CTRL.LOCK` as an ECO on release 1.2's final database r27g: the patches to the RTL, bench and model, the ECO
stage's scripts and the lock's sign-off configuration (`signoff/ssf_lock.toml`, `signoff/ssf_lock_frozen.toml`).
The lock is not part of the current design, and neither `make` nor CI runs anything here. The files run as they
stand at commit bb56e2d, where `eco/lock/eco.mk` is included by the Makefile and the documents carry the lock's
specification (interface specification and specification, Configuration lock) and its design review rows DR-33
to DR-37. The patches apply to that commit's RTL. The trials r27t and r27v are in the run records
(Configuration lock ECO: trials on r27g).
