added eco_cell_0 INVx1_ASAP7_75t_R
removed _1_ INVx1_ASAP7_75t_R
moved _2_ INVx1_ASAP7_75t_R
