# clock tree
# Below the root the tree takes no 12x buffer. Each branch of the free-running clock feeds one to four
# clock gates, which the 12x buffer drove at every edge for no gain in latency.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
