# Pins

# Every pin as release 1.1's final DEF has it, so that the grade drops into
# the SoC's layout in its place
set pin_source_def build/eco/final.def
