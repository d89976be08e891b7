`verilator_config

// The testbench checks the counters at every cycle, follows the sweep pointer and
// corrupts a chain record directly, because INJECT always flips two bits of it
public_flat_rd -module "page_alloc" -var "free_count"
public_flat_rd -module "page_alloc" -var "chained_count"
public_flat_rd -module "page_alloc" -var "held_count"
public_flat_rd -module "page_alloc" -var "sweep_page"
public_flat_rw -module "ram_sdp" -var "memory"
