`verilator_config
// Simulation models of the primitives are not part of the image
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
// Files that hold a package or a family of small modules under another name
lint_off -rule DECLFILENAME -file "*rtl/ctx/secded72.sv"
lint_off -rule DECLFILENAME -file "*rtl/port/crc32c.sv"
// Whole descriptor and job words are carried, and only some fields are read here
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/pdu_builder.sv" -match "*'current'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/pdu_builder.sv" -match "*'value'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/tx_sequencer.sv" -match "*'taken_header'*"
