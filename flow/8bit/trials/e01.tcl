# banks with one store in the first column, the other store in the second
set west_columns {
  0.0   {bank bank bank bank store}
  14.04 {store}
}
