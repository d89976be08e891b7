run:
	nextpnr-ecp5 --timing-allow-fail --json x.json
