# the banks alone in the first column, both stores in the second
set west_columns {
  0.0  {bank bank bank bank}
  12.0 {store store}
}
