# as c02, with the single store below the banks
set west_columns {
  0.0   {store bank bank bank bank}
  14.04 {store store}
}
set histogram_gap 0.0
