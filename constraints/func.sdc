# pea_tile, functional mode

# Sign-off OCV alone
set aged 0

source constraints/functional.sdc
