# One hold time of the SRAM made positive, where the early check derate below 1 is optimistic
0,/-0\.056, -0\.056, -0\.056/s//0.056, -0.056, -0.056/
