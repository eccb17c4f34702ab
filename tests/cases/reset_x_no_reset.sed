# Damaged netlist for the reset check: every flop loses its reset connection
s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g
