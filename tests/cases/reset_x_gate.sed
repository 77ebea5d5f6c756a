# the loop counters' clock gate no longer opens during reset, so their synchronous reset never reaches the flops
s/\.enable      (write_here || !rst_n),/.enable      (write_here),/
