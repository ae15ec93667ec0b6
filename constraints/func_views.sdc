# DSB functional timing models, read after constraints/func.sdc

# rst_n and rst_ring_n are asynchronous. A model can only tie a pin to a clock
# pin, which would credit the clock latency inside the block to the reset, so
# the models leave them out and the integration notes give their delay inside.
set_false_path -from [get_ports {rst_n rst_ring_n}]
