# Scan shift simulation of final netlists in the four-state simulator

# $(SCAN_SIMULATE) FILES.f compiles and runs the bench scan_shift_tb with the
# cells' timing checks off.
SCAN_SIMULATE = $(POPPY) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb --threads 2 --seed 1 -f
