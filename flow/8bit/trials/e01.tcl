# banks with one store in the first column, the other store in the second
