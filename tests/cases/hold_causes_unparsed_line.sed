/library hold time/s/^\( *\)[-0-9.]*/\1x.yz/
