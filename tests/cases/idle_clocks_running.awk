# ============================================================================
# idle_clocks_running.awk  Idle activity with every gated clock running
# ============================================================================

# Clock tree cells toggle with the core clock on every pin, and so do the
# clock pins of flops and clock gates, as if no gate ever closed.
/^\(DURATION / {
  duration = $2 + 0
  edges = 2 * duration / 1000
  high = duration / 2
}

/^\(INSTANCE / {
  instance = $2
}

/^ \((CLK|GCLK|A|Y) \(T0 / {
  pin = substr($1, 2)
  if (pin ~ /CLK/ || instance ~ /^(clkbuf|clknet|clkload|clock_balance)/) {
    $0 = sprintf(" (%s (T0 %d) (T1 %d) (TZ 0) (TX 0) (TB 0) (TC %d))", pin, duration - high, high, edges)
  }
}

{
  print
}
