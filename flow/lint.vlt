`verilator_config
// scan_in reaches the chains only after stitching
lint_off -rule UNUSEDSIGNAL -file "*/ulc_slice.sv" -match "*scan_in*"
// IDLE and BUSY are answered alike, so htrans[0] is not read
lint_off -rule UNUSEDSIGNAL -file "*/ulc_ahb_slave.sv" -match "*htrans*"
// kit models are read as they are
lint_off -file "*/fakeram_256x*.v"
lint_off -file "*/cells/seq_lvt.v"
