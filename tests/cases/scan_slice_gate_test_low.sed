# The clock gate's test enable is tied low. Every chain still traces whole, but the flops behind
# the gate get no clock in shift, which only the simulation shows.
/^ ICGx[^ ]* /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
