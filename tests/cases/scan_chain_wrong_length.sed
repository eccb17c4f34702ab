# Damaged chain report for the shift check: chain 3 is given a length it does not have
s/^chain 3: [0-9]* flops/chain 3: 1000 flops/
