MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -g
MODEL_SOURCES := model/reference.cpp model/suffix_array.cpp model/index.cpp model/search.cpp model/generator.cpp
MODEL_HEADERS := $(wildcard model/*.hpp)
SEEDMODEL := $(MODEL_BUILD)/seedmodel
DIRECTSCAN := $(MODEL_BUILD)/directscan
MODEL_TESTS := $(MODEL_BUILD)/model_tests

.PHONY: model-build model-test model-full

# BUILD
# Each program is linked under a private name and renamed, because several checks run make at once
# and all of them need seedmodel.
model-build: $(SEEDMODEL) $(DIRECTSCAN) $(MODEL_TESTS)

$(SEEDMODEL): $(MODEL_SOURCES) model/main.cpp $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@.$$$$ $(MODEL_SOURCES) model/main.cpp && mv -f $@.$$$$ $@

# The direct scan shares only the FASTA reader with the model.
$(DIRECTSCAN): model/direct_scan.cpp model/reference.cpp model/reference.hpp model/common.hpp
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@.$$$$ model/reference.cpp model/direct_scan.cpp && mv -f $@.$$$$ $@

$(MODEL_TESTS): $(MODEL_SOURCES) model/tests/model_tests.cpp $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel -o $@.$$$$ $(MODEL_SOURCES) model/tests/model_tests.cpp && mv -f $@.$$$$ $@

# CI TESTS
model-test: $(SEEDMODEL) $(DIRECTSCAN) $(MODEL_TESTS)
	model/tests/model_test.sh $(abspath $(MODEL_BUILD))

# FULL SIZE
# 8,000,000 bases per strand, 100,000 random reads plus reads at segment starts and ends,
# L = 20, stride 10, B = 4, mismatch search on. A second script at L = 21 on the same index has odd
# halves, so it also runs branching single-base steps. Both scripts run again with locate set, the
# first at B = 5 on the same reads and the second at B = 8.
MODEL_FULL := $(MODEL_BUILD)/full
MODEL_FULL_ODD := $(MODEL_BUILD)/full_l21
MODEL_FULL_LOCATE := $(MODEL_BUILD)/full_locate
MODEL_FULL_LOCATE_ODD := $(MODEL_BUILD)/full_locate_l21

model-full: $(SEEDMODEL) $(DIRECTSCAN)
	rm -rf $(MODEL_FULL)
	mkdir -p $(MODEL_FULL)
	$(SEEDMODEL) reference --out $(MODEL_FULL)/reference.fa --bases 8000000 --sequences 24 --seed 7
	$(SEEDMODEL) reads --reference $(MODEL_FULL)/reference.fa --out $(MODEL_FULL)/script.txt --reads 100000 \
	  --seed 8 --segment-starts 50 --segment-ends 5 --length 20 --stride 10 --budget 4 --mismatch 1
	/usr/bin/time -f "index_wall_seconds %e max_rss_kb %M" -o $(MODEL_FULL)/index_time.txt \
	  $(SEEDMODEL) index --reference $(MODEL_FULL)/reference.fa --case $(MODEL_FULL) > $(MODEL_FULL)/index.txt
	/usr/bin/time -f "search_wall_seconds %e max_rss_kb %M" -o $(MODEL_FULL)/search_time.txt \
	  $(SEEDMODEL) search --case $(MODEL_FULL) --script $(MODEL_FULL)/script.txt
	/usr/bin/time -f "scan_wall_seconds %e max_rss_kb %M" -o $(MODEL_FULL)/scan_time.txt \
	  $(DIRECTSCAN) check --reference $(MODEL_FULL)/reference.fa --script $(MODEL_FULL)/script.txt \
	  --seeds $(MODEL_FULL)/seeds.txt --expected $(MODEL_FULL)/expected.txt > $(MODEL_FULL)/scan.txt
	rm -rf $(MODEL_FULL_ODD)
	mkdir -p $(MODEL_FULL_ODD)
	ln -s $(abspath $(MODEL_FULL))/index $(MODEL_FULL_ODD)/index
	$(SEEDMODEL) reads --reference $(MODEL_FULL)/reference.fa --out $(MODEL_FULL_ODD)/script.txt --reads 50000 \
	  --seed 9 --length 21 --stride 10 --budget 8 --mismatch 1
	$(SEEDMODEL) search --case $(MODEL_FULL_ODD) --script $(MODEL_FULL_ODD)/script.txt
	$(DIRECTSCAN) check --reference $(MODEL_FULL)/reference.fa --script $(MODEL_FULL_ODD)/script.txt \
	  --seeds $(MODEL_FULL_ODD)/seeds.txt --expected $(MODEL_FULL_ODD)/expected.txt > $(MODEL_FULL_ODD)/scan.txt
	rm -rf $(MODEL_FULL_LOCATE) $(MODEL_FULL_LOCATE_ODD)
	mkdir -p $(MODEL_FULL_LOCATE) $(MODEL_FULL_LOCATE_ODD)
	ln -s $(abspath $(MODEL_FULL))/index $(MODEL_FULL_LOCATE)/index
	ln -s $(abspath $(MODEL_FULL))/index $(MODEL_FULL_LOCATE_ODD)/index
	$(SEEDMODEL) reads --reference $(MODEL_FULL)/reference.fa --out $(MODEL_FULL_LOCATE)/script.txt --reads 100000 \
	  --seed 8 --segment-starts 50 --segment-ends 5 --length 20 --stride 10 --budget 5 --mismatch 1 --locate 1
	/usr/bin/time -f "locate_search_wall_seconds %e max_rss_kb %M" -o $(MODEL_FULL_LOCATE)/search_time.txt \
	  $(SEEDMODEL) search --case $(MODEL_FULL_LOCATE) --script $(MODEL_FULL_LOCATE)/script.txt
	/usr/bin/time -f "locate_scan_wall_seconds %e max_rss_kb %M" -o $(MODEL_FULL_LOCATE)/scan_time.txt \
	  $(DIRECTSCAN) check --reference $(MODEL_FULL)/reference.fa --script $(MODEL_FULL_LOCATE)/script.txt \
	  --seeds $(MODEL_FULL_LOCATE)/seeds.txt --expected $(MODEL_FULL_LOCATE)/expected.txt > $(MODEL_FULL_LOCATE)/scan.txt
	$(SEEDMODEL) reads --reference $(MODEL_FULL)/reference.fa --out $(MODEL_FULL_LOCATE_ODD)/script.txt \
	  --reads 50000 --seed 9 --length 21 --stride 10 --budget 8 --mismatch 1 --locate 1
	$(SEEDMODEL) search --case $(MODEL_FULL_LOCATE_ODD) --script $(MODEL_FULL_LOCATE_ODD)/script.txt
	$(DIRECTSCAN) check --reference $(MODEL_FULL)/reference.fa --script $(MODEL_FULL_LOCATE_ODD)/script.txt \
	  --seeds $(MODEL_FULL_LOCATE_ODD)/seeds.txt --expected $(MODEL_FULL_LOCATE_ODD)/expected.txt \
	  > $(MODEL_FULL_LOCATE_ODD)/scan.txt
	cat $(MODEL_FULL)/index.txt $(MODEL_FULL)/scan.txt $(MODEL_FULL)/*_time.txt $(MODEL_FULL_ODD)/scan.txt
	cat $(MODEL_FULL_LOCATE)/scan.txt $(MODEL_FULL_LOCATE)/*_time.txt $(MODEL_FULL_LOCATE_ODD)/scan.txt
	grep -qx "direct scan agrees with the model" $(MODEL_FULL)/scan.txt
	grep -qx "direct scan agrees with the model" $(MODEL_FULL_ODD)/scan.txt
	grep -qx "direct scan agrees with the model" $(MODEL_FULL_LOCATE)/scan.txt
	grep -qx "direct scan agrees with the model" $(MODEL_FULL_LOCATE_ODD)/scan.txt
	for stats in $(MODEL_FULL_LOCATE)/stats.txt $(MODEL_FULL_LOCATE_ODD)/stats.txt; do \
	  awk '$$1 == "walk_steps_max" { found = 1; print FILENAME, $$0; if ($$2 > 15) bad = 1 } \
	    END { exit !(found && !bad) }' $$stats || exit 1; \
	done
