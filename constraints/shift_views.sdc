# DSB shift timing models, read after constraints/shift.sdc

# The resets, and the ring inputs that shift never captures, are bounded as
# asynchronous inputs in shift mode. A model would credit the clock latency
# inside the block to them, so the models leave them out.
set_false_path -from [get_ports {rst_n rst_ring_n ring_in_valid ring_in_data*}]
