# Murphi models of the exchange link. Every configuration is built with rumur, compiled with
# -O2 -mcx16 and run on 4 threads, and must end within five minutes. Logs are in build/.

THREADS ?= 4
BUILD ?= build
export THREADS BUILD

# configurations of the design, which must pass
PASS := link link_reset link_long_round link_short_fifo pipeline

# bad variants, which must fail with the error given in their recipe
FAIL := link_round_robin link_read_next_as_built link_reset_keeps_from \
        pipeline_read_next_as_built pipeline_ignore_reads pipeline_count_at_push

model: $(PASS) $(FAIL)

# Exchange link, four engines on one axis
link:
	./check.sh $@ exchange_link pass

link_reset:
	./check.sh $@ exchange_link pass CORE_RESET=true FLITS=3

link_long_round:
	./check.sh $@ exchange_link pass TRANSFORMS=1 FLITS=6

link_short_fifo:
	./check.sh $@ exchange_link pass TRANSFORMS=1 FLITS=5 RECEIVE_DEPTH=1

link_round_robin:
	./check.sh $@ exchange_link "deadlock" ROUND_ROBIN=true

link_read_next_as_built:
	./check.sh $@ exchange_link "deadlock" TRANSFORMS=1 FLITS=5 RECEIVE_DEPTH=1 READ_NEXT_HOLDS=true

link_reset_keeps_from:
	./check.sh $@ exchange_link "flit from before a reset taken" CORE_RESET=true FLITS=3 DISCARD_FROM=false

# Receive pipeline of one engine, cycle by cycle
pipeline:
	./check.sh $@ receive_pipeline pass

pipeline_read_next_as_built:
	./check.sh $@ receive_pipeline 'liveness property "the receiver drains' WORDS=8 FLITS=4 DEPTH=4 READ_NEXT_HOLDS=true

pipeline_ignore_reads:
	./check.sh $@ receive_pipeline "no read and write on one macro in one cycle" IGNORE_READS=true

pipeline_count_at_push:
	./check.sh $@ receive_pipeline "lanes read a word that is not written yet" COUNT_AT_PUSH=true

# One configuration by hand, for example
#   make run MODEL=receive_pipeline SET="WORD1_FIRST=true"
NAME ?= custom
EXPECT ?= pass
run:
	./check.sh $(NAME) $(MODEL) "$(EXPECT)" $(SET)

clean:
	rm -rf $(BUILD)

.PHONY: model run clean $(PASS) $(FAIL)
