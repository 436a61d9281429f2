.PHONY: unit-queue-model

# the hasher's write-queue reservation, searched over every sequence of probes, merges and retries
unit-queue-model:
	python3 model/queue_occupancy.py
