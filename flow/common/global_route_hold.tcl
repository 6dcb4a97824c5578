# Hold is repaired once, on the extracted routes after detailed routing. The global routes price
# the clk trunks 30 to 40 ps slower than extraction, which padded the crossings from axi_clk for
# skew that routing removed, so this stage's repair keeps to setup and the design rules: a margin
# far below any slack leaves every end as it is.
set ::env(HOLD_SLACK_MARGIN) -1000
