# Over the data macros, which block M1 to M4, M6 is the only horizontal layer, and with the stock
# 25% reserve everywhere it overflowed by 18,000 edges beside the inner macro columns while M7 was
# 15% used. The reserve falls with the layer, as detailed routing needs most room near the pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
