# 1.1 GHz speed grade

# Core clock period in ps
set core_period 909
