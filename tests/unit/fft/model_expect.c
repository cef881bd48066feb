/* ============================================================================
 * model_expect.c  Transform expectations from the C model
 * ============================================================================ */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "rsse_model.h"

static int32_t part(uint32_t word, int shift)
{
    int32_t value = (int32_t)((word >> shift) & 0xFFFFu);
    return value >= 32768 ? value - 65536 : value;
}

int main(int argc, char **argv)
{
    if (argc == 2 && strcmp(argv[1], "table") == 0) {
        rsse_cplx zero[RSSE_N] = {{0, 0}};
        rsse_cplx result[RSSE_N];
        rsse_fft(zero, result, NULL);
        for (int m = 0; m < 256; m++) {
            printf("%d %d %d\n", m, (int)rsse_tc[m], (int)rsse_ts[m]);
        }
        return 0;
    }
    if (argc != 3 || (strcmp(argv[1], "fft") != 0 && strcmp(argv[1], "ifft") != 0)) {
        fprintf(stderr, "usage: model_expect table | model_expect fft|ifft DIR\n");
        return 2;
    }
    int inverse = strcmp(argv[1], "ifft") == 0;

    char path[4096];
    snprintf(path, sizeof path, "%s/stimulus.hex", argv[2]);
    FILE *in = fopen(path, "r");
    snprintf(path, sizeof path, "%s/model_expected.hex", argv[2]);
    FILE *out = fopen(path, "w");
    if (in == NULL || out == NULL) {
        fprintf(stderr, "model_expect: cannot open the files in %s\n", argv[2]);
        return 1;
    }

    /* Whole blocks only */
    rsse_cplx block[RSSE_N];
    rsse_cplx result[RSSE_N];
    int fill = 0;
    int blocks = 0;
    unsigned word;
    while (fscanf(in, "%x", &word) == 1) {
        block[fill].i = part(word, 0);
        block[fill].q = part(word, 16);
        fill++;
        if (fill == RSSE_N) {
            if (inverse) {
                rsse_ifft(block, result, NULL);
            } else {
                rsse_fft(block, result, NULL);
            }
            for (int n = 0; n < RSSE_N; n++) {
                fprintf(out, "%08x\n", ((unsigned)(result[n].q & 0xFFFF) << 16)
                                     | (unsigned)(result[n].i & 0xFFFF));
            }
            fill = 0;
            blocks++;
        }
    }
    if (!feof(in) || fill != 0 || blocks == 0) {
        fprintf(stderr, "model_expect: %s holds no whole number of blocks\n", argv[2]);
        return 1;
    }

    fclose(in);
    fclose(out);
    printf("model_expect: %s, %d blocks\n", argv[1], blocks);
    return 0;
}
