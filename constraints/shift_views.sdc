# DSB shift timing models, read after constraints/shift.sdc

# The resets, and the functional ports that shift never uses, are bounded as
# asynchronous in shift mode. A model would credit the clock latency inside
# the block to them, so the models leave them out.
set_false_path -from [get_ports {rst_n rst_ring_n}]
set_false_path -from [get_ports $functional_inputs]
set_false_path -to [get_ports $functional_outputs]
