Rebuild from a clean checkout
=============================

Before a release, every level must rebuild from a clean checkout to the
databases that were signed off. As a first probe, both partitions were
built from a clean clone of commit 12872f4 into an empty build folder,
with the default four threads, the lane on cores 0 to 3 and the engine on
cores 4 to 7, side by side (``make libs`` and ``make abstract``).

The engine rebuilt to the same databases as the one signed off in SO22:
the synthesized netlist, the routed database (D19's route, R38), the
timing ECO's and the final database and every view compare equal byte for
byte. Only the GDS differs, by its time stamps. Its detailed route took
the same seven passes (10,685, 2,218, 2,157, 295, 28, 5, 0).

=============== ========
Engine stage    Time (s)
=============== ========
synthesis       16
floorplan       7
placement       91
clock tree      111
global route    28
detailed route  2,567
timing ECO      49
final           26
=============== ========

The lane reached the same figures as R33 through its route stage's repair
(-2.0 ps of setup and +10.0 ps of hold at 1000 ps, 48,265 cells), after
197 s of placement, 176 s of clock tree and 275 s of global route.
Its databases, however, differ from the build folder's from the placement
on (the synthesized netlist and the floorplan compare equal), and its
detailed route took another course: 19,117 and 4,725 violations after the
first two passes, against 19,424 and 4,759 in R33. The build folder's
placement log had been overwritten by a later run that was stopped, so
which state of the scripts placed the signed-off lane cannot be read from
the build folder. The lane was still in its detailed route when this
record was written, so whether a clean rebuild reproduces D23 and its
sign-off SO27 is not known. A release run must therefore sign off the
lane again on its rebuilt database.
