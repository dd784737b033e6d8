# pea_tile, functional mode with the aging derate

# The grade's aging on late cell delays, on top of OCV. Late capture clocks carry it too, so hold is
# judged aged as well.
set aged 1

source constraints/functional.sdc
