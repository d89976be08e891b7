`verilator_config

// The testbench moves the millisecond clock on to reach timer expiries quickly
public_flat_rw -module "tcp_control" -var "now"
