# Synthesis of the whole image for the LFE5U-85F; read_slang (with flow/ecp5_blackbox.sv) runs first
hierarchy -top nic_top
# Comparisons with a constant go into LUTs, not carry chains: at this fill a carry chain
# costs more LUT sites than its LUTs, and the image came out 1,127 TRELLIS_COMB smaller.
# flow/ooc.sh and flow/ooc_host.sh time the units with the same option.
synth_ecp5 -top nic_top -cmp2softlogic

# read_slang gives every blackbox parameter a value, and nextpnr-ecp5 takes an explicit
# DEL_VALUE over the tap count of a DEL_MODE, so a DELAYG in a named mode must not carry one
setparam -unset DEL_VALUE t:DELAYG r:DEL_MODE=USER_DEFINED %d
