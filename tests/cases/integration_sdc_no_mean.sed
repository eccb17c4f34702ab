# Hand-off SDC header without the mean arrival of clk_mc
/^#   clk_mc /d
