# pea_tile, scan shift mode with the aging derate

# The grade's aging on late cell delays, on top of OCV
set aged 1

source constraints/scan_shift.sdc
