# Pin order

# Each edge holds sections in order: the span along the edge as fractions of the
# core (south to north on the west and east edges, west to east on the north edge),
# the layers, and the port names in order along the edge. A name without its bit
# index stands for the whole bus, bits in index order, and may hold a *.

# Engine ports in order from the die corner towards the middle of the edge: the
# above-context store (south or north centre), then the unit's streams, then the
# scheduler's handshake beside the band between the RAM rows.
proc engine_pins {engine} {
  set names {}
  foreach name {
    actx_wr_addr actx_wr_data actx_wr_valid actx_wr_ready
    actx_rd_addr actx_rd_valid actx_rd_ready
    actx_rdata actx_rdata_valid actx_rdata_ready
    sym_data sym_valid sym_ready
    cost_data cost_valid cost_ready
    start done
  } {
    lappend names ${engine}_$name
  }
  return $names
}

set pin_order [dict create \
  west [list \
    [list 0.0 0.5 {M4 M6} [engine_pins e0]] \
    [list 0.5 1.0 {M4 M6} [lreverse [engine_pins e1]]]] \
  east [list \
    [list 0.0 0.5 {M4 M6} [engine_pins e3]] \
    [list 0.5 1.0 {M4 M6} [lreverse [engine_pins e2]]]] \
  north [list \
    [list 0.36 0.495 {M5} {fctx_data fctx_valid fctx_ready}] \
    [list 0.5 0.5 {M5} {clk}] \
    [list 0.505 0.64 {M5} {rst_n ctrl_phase scan_en scan_in scan_out axi_aw* axi_w* axi_b* axi_ar* axi_r*}]] \
  south {}]
