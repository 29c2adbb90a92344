0,/\tfakeram/{/\tfakeram/s/\t[^\t]*$/\t1.0/}
