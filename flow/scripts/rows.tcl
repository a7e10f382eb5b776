# Rows are cut clear of every macro, which also empties the gaps between
# macros that stand back to back. Above and below a macro the cut is 2.5 um:
# the SRAMs' NWell reaches 0.225 um past their outline on the pin edge and a
# cell's NWell 0.39 um past its row, so a row 2.35 um under a macro left
# 1.74 um of PWell between them, under the 1.8 um of NW.b1 (run 013, a tie
# cell under track memory 1); 2.5 um leaves 1.885 um.
cut_rows -halo_width_x 2.0 -halo_width_y 2.5 -row_min_width 10.0
