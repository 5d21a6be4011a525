set core_func_period 8.00
set core_func_period 8.70
set bx_func_period 24.95
