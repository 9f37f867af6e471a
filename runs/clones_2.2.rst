Register clones of release 2.2
==============================

Release 2.2 has release 2.1's RTL and registers, and no register was cloned
for it. The flow's repair clones no register. The 80 spare flops are not
clones: each is a register of its own with its data input tied low, for a
later metal-only fix (specification, Release 2.2, Spare plan).
