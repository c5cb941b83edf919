s/two_contenders = two_contenders | (contender\[f\] & contender\[g\]);/two_contenders = two_contenders | (contender[f] \& contender[g]) | (BANK == 3);/
