/^corner slow/,/^corner/s/farthest from the mean [-0-9.]*/farthest from the mean 40.0/
