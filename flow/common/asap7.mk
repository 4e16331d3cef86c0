# The platform assigns DONT_USE_CELLS, so only make's command line can change it. Yosys would map
# every flop to DFFHQx4, which has no scan twin, so it is barred and flops come out as DFFHQN.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
