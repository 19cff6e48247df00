# outline: the bank of the square keeps its two SRAM columns of 157 um in a taller and narrower
# core, 744 rows by 1,064 sites at 52% after routing (flow/scripts/outline.py --product square)
set core_rows 744
set core_sites 1064
