# Rows are cut 2 um clear of every macro, which also empties the gaps between
# macros that stand back to back.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 10.0
