s/default: return 8'(BEAT_BYTES \* 2);/default: return 8'(WORD0_BYTES + WORD1_BYTES);/
