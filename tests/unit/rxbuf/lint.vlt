`verilator_config
// The port list is fixed by the top: the buffer takes its own count of stored granules, and
// only the parity of the divider phase.
lint_off -rule UNUSEDSIGNAL -file "*/llx_rxbuf.sv" -match "*end_granules*"
lint_off -rule UNUSEDSIGNAL -file "*/llx_rxbuf.sv" -match "*link_phase*"
// With one CRC slot the descriptors are written as they come, and the staging needs no count of them.
lint_off -rule UNUSEDSIGNAL -file "*/llx_rxbuf_stage.sv" -match "*desc_written*"
