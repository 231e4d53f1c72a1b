# as c02, with the stores in two columns of their own east of the banks
set west_columns {
  0.0  {bank bank bank bank}
  12.0 {store store}
  24.0 {store}
}
set histogram_gap 0.0
