# Synthesis of the whole image for the LFE5U-85F; read_slang (with flow/ecp5_blackbox.sv) runs first
hierarchy -top nic_top
script flow/synth_map.ys

# read_slang gives every blackbox parameter a value, and nextpnr-ecp5 takes an explicit
# DEL_VALUE over the tap count of a DEL_MODE, so a DELAYG in a named mode must not carry one
setparam -unset DEL_VALUE t:DELAYG r:DEL_MODE=USER_DEFINED %d
