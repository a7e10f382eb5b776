# Supply pins of new cells
# Port buffers, repair buffers, hold buffers and antenna diodes come out of
# the resizer and the router with their VDD and VSS pins open.
global_connect
