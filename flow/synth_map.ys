# Mapping to ECP5 cells of a design read by read_slang, after "hierarchy -top TOP". Shared by
# flow/synth.ys (the image) and the unit timing scripts flow/ooc.sh and flow/ooc_host.sh.
# Comparisons with a constant are mapped to LUT logic by flow/const_compare.v before
# synth_ecp5 would put them on carry chains: at the image's fill a carry chain costs more
# LUT sites than its LUTs (runs/fill-release-1.4.md).
# The map runs after synth_ecp5's first step, which reads the cell library. Before it, the
# clean-up passes see USRMCLK without the library's keep attribute and, since it has no
# outputs, remove it (run V); the Makefile asserts that it is still there.
synth_ecp5 -run begin:coarse
proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
techmap -map flow/const_compare.v
synth_ecp5 -run coarse:
