# Floorplan

# The die is the SoC's slot for the derivative: 224.748 x 149.85 um, 4,162
# sites by 555 rows, with release 1.x's core margin. Release 1.x's cells and
# macros then fill about 70% of the core outside the keep-out.
set site_name asap7sc7p5t
set die_width 224.748
set die_height 149.85
set core_margin 1.08
set target_utilization 0.70
