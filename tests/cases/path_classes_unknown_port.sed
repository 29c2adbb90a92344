6s/^\([^\t]*\t[^\t]*\t[^\t]*\)\t[^\t]*\t[^\t]*\t/\1\tspare_in[0]\tport\t/
