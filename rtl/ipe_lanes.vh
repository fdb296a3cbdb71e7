`ifndef IPE_LANES_VH
`define IPE_LANES_VH

// pricing lanes; the bench includes this file too, and the Makefile reads
// the number from the line below, so keep its form
`define IPE_LANES 4

`endif
