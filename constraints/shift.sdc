# pea_tile, scan shift mode

# Sign-off OCV alone
set aged 0

source constraints/scan_shift.sdc
