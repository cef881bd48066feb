/* ============================================================================
 * rsse_sweep.c  Prefilter gain and input alignment sweep
 * ============================================================================ */

#include "rsse_model.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* ----------------------------------------------------------------------------
 * Settings
 * ------------------------------------------------------------------------- */

typedef struct {
    int      blocks;
    uint64_t seed;
    double   snr_db;
    int      states;
    int      qam;
    int      input_step;
    int      unit;
} sweep_settings;

typedef struct {
    double signal;
    double error;
    double peak_error;
    int    peak_position;
    double spectrum_power;
    double spectrum_peak;
    long   spectrum_values;
    long   input_saturated;
    rsse_sat_count sat;
    long   errors_spec;
    long   errors_prescaled;
    long   decisions;
    double offset_peak;
    int    offset_position;
    double offset_first[2];
    double offset_last[2];
} sweep_result;

enum { ALIGN_TOP, ALIGN_SIGN_EXTENDED };

/* ----------------------------------------------------------------------------
 * Block generation
 * ------------------------------------------------------------------------- */

static void make_block(rsse_rng *rng, const sweep_settings *set,
                       const rsse_record *rec, uint16_t symbol[RSSE_N])
{
    int m = rsse_levels(set->qam);
    int n;

    for (n = 0; n < RSSE_DATA_LEN; n++)
        symbol[n] = (uint16_t)((rsse_rng_below(rng, m) << 5) | rsse_rng_below(rng, m));
    for (n = 0; n < RSSE_UW_LEN; n++)
        symbol[RSSE_DATA_LEN + n] = rec->uw[n];
}

static rsse_double level(uint16_t symbol, int m)
{
    rsse_double l;

    l.re = 2 * ((symbol >> 5) & 31) - (m - 1);
    l.im = 2 * (symbol & 31) - (m - 1);
    return l;
}

/* Circular convolution, valid because the UW prefix covers the channel */
static void receive(const uint16_t symbol[RSSE_N], const sweep_settings *set,
                    const rsse_double *h, int taps, double noise_sigma,
                    rsse_rng *rng, rsse_cplx smp[RSSE_N], long *saturated)
{
    int m = rsse_levels(set->qam);
    int n, j;

    for (n = 0; n < RSSE_N; n++) {
        double re = 0.0;
        double im = 0.0;

        for (j = 0; j < taps; j++) {
            rsse_double l = level(symbol[(n - j + RSSE_N) % RSSE_N], m);

            re += h[j].re * l.re - h[j].im * l.im;
            im += h[j].re * l.im + h[j].im * l.re;
        }
        re = re * set->input_step + noise_sigma * rsse_rng_gauss(rng);
        im = im * set->input_step + noise_sigma * rsse_rng_gauss(rng);
        smp[n].i = rsse_sat(lround(re), 12, saturated);
        smp[n].q = rsse_sat(lround(im), 12, saturated);
    }
}

/* ----------------------------------------------------------------------------
 * Chain and decisions
 * ------------------------------------------------------------------------- */

static void run_chain(const rsse_cplx smp[RSSE_N], int align, int gain,
                      const rsse_cplx coef[RSSE_N], rsse_cplx spectrum[RSSE_N],
                      rsse_cplx y16[RSSE_N], rsse_sat_count *sat)
{
    rsse_cplx x16[RSSE_N];
    rsse_cplx bins[RSSE_N];
    int n;

    if (align == ALIGN_TOP) {
        rsse_input_align(smp, x16);
    } else {
        for (n = 0; n < RSSE_N; n++)
            x16[n] = smp[n];
    }
    rsse_fft(x16, bins, sat);
    rsse_prefilter(bins, coef, gain, spectrum, sat);
    rsse_ifft(spectrum, y16, sat);
}

/* Trellis sample with a fixed gain of 8 ahead of a right shift, the mapping
 * that the grid exponent replaced; kept as the sweep's comparison column. */
static int prescaled_sample(int32_t y16, int shift)
{
    int64_t x = (int64_t)y16 * 8;

    if (shift > 0)
        x = rsse_asr(x + ((int64_t)1 << (shift - 1)), shift);
    return rsse_sat(x, 13, 0);
}

/* Decisions of one block from trellis samples yt */
static long count_errors(const rsse_cplx yt[RSSE_N], const rsse_record *rec,
                         int states, const uint16_t symbol[RSSE_N])
{
    static uint16_t entries[RSSE_N][RSSE_MAX_STATES];
    uint16_t decision[RSSE_N];
    rsse_trellis tr;
    long errors = 0;
    int k;

    tr.states = states;
    for (k = 0; k < RSSE_N; k++)
        rsse_trellis_step(&tr, rec, k, yt[k].i, yt[k].q, entries[k]);
    rsse_traceback(entries, states, rec, decision);
    for (k = 0; k < RSSE_N; k++)
        errors += decision[k] != symbol[k];
    return errors;
}

/* ----------------------------------------------------------------------------
 * One point of the sweep
 * ------------------------------------------------------------------------- */

static int log2_exact(double x)
{
    int e = (int)lround(log2(x));

    return fabs(ldexp(1.0, e) - x) < 1e-9 ? e : -99;
}

static void sweep_point(const sweep_settings *set, int align, int gain,
                        const rsse_double *h, int taps, const rsse_record *rec,
                        const rsse_cplx coef[RSSE_N], double grid16,
                        int shift_spec, int shift_prescaled, sweep_result *res)
{
    int m = rsse_levels(set->qam);
    double es = 2.0 * (m * m - 1) / 3.0;
    double noise_sigma = set->input_step * sqrt(es / 2.0 / pow(10.0, set->snr_db / 10.0));
    static double offset[RSSE_N][2];
    rsse_double target[4];
    rsse_rng rng;
    int b, n, j;

    memset(res, 0, sizeof *res);
    memset(offset, 0, sizeof offset);
    rsse_rng_seed(&rng, set->seed);
    target[0].re = 1.0;
    target[0].im = 0.0;
    for (j = 0; j < 3; j++) {
        target[j + 1].re = rec->h_i[j] / 512.0;
        target[j + 1].im = rec->h_q[j] / 512.0;
    }

    for (b = 0; b < set->blocks; b++) {
        uint16_t symbol[RSSE_N];
        rsse_cplx smp[RSSE_N], noisy[RSSE_N];
        rsse_cplx spectrum[RSSE_N], y16[RSSE_N], yt[RSSE_N];
        rsse_sat_count scratch;

        make_block(&rng, set, rec, symbol);
        receive(symbol, set, h, taps, 0.0, &rng, smp, &res->input_saturated);
        receive(symbol, set, h, taps, noise_sigma, &rng, noisy, 0);

        /* noise-free chain against the ideal prefiltered signal */
        run_chain(smp, align, gain, coef, spectrum, y16, &res->sat);
        for (n = 0; n < RSSE_N; n++) {
            double re = 0.0;
            double im = 0.0;
            double e_re, e_im, e_peak;

            for (j = 0; j < 4; j++) {
                rsse_double l = level(symbol[(n - j + RSSE_N) % RSSE_N], m);

                re += target[j].re * l.re - target[j].im * l.im;
                im += target[j].re * l.im + target[j].im * l.re;
            }
            re *= grid16;
            im *= grid16;
            e_re = y16[n].i - re;
            e_im = y16[n].q - im;
            offset[n][0] += e_re;
            offset[n][1] += e_im;
            res->signal += re * re + im * im;
            res->error += e_re * e_re + e_im * e_im;
            e_peak = fmax(fabs(e_re), fabs(e_im)) / grid16;
            if (e_peak > res->peak_error) {
                res->peak_error = e_peak;
                res->peak_position = n;
            }
            res->spectrum_power += (double)spectrum[n].i * spectrum[n].i +
                                   (double)spectrum[n].q * spectrum[n].q;
            res->spectrum_peak = fmax(res->spectrum_peak,
                                      fmax(fabs((double)spectrum[n].i),
                                           fabs((double)spectrum[n].q)));
            res->spectrum_values += 2;
        }

        /* noisy chain through the trellis */
        run_chain(noisy, align, gain, coef, spectrum, y16, &scratch);
        if (shift_spec >= 0) {
            for (n = 0; n < RSSE_N; n++) {
                yt[n].i = rsse_trellis_sample(y16[n].i, shift_spec, 0);
                yt[n].q = rsse_trellis_sample(y16[n].q, shift_spec, 0);
            }
            res->errors_spec += count_errors(yt, rec, set->states, symbol);
        }
        if (shift_prescaled >= 0) {
            for (n = 0; n < RSSE_N; n++) {
                yt[n].i = prescaled_sample(y16[n].i, shift_prescaled);
                yt[n].q = prescaled_sample(y16[n].q, shift_prescaled);
            }
            res->errors_prescaled += count_errors(yt, rec, set->states, symbol);
        }
        res->decisions += RSSE_N;
    }

    /* mean error of each position over the blocks, in grid steps */
    for (n = 0; n < RSSE_N; n++) {
        double e_re = offset[n][0] / set->blocks / grid16;
        double e_im = offset[n][1] / set->blocks / grid16;

        if (fmax(fabs(e_re), fabs(e_im)) > res->offset_peak) {
            res->offset_peak = fmax(fabs(e_re), fabs(e_im));
            res->offset_position = n;
        }
        if (n == 0) {
            res->offset_first[0] = e_re;
            res->offset_first[1] = e_im;
        }
        if (n == RSSE_N - 1) {
            res->offset_last[0] = e_re;
            res->offset_last[1] = e_im;
        }
    }
}

/* ----------------------------------------------------------------------------
 * Report
 * ------------------------------------------------------------------------- */

static void print_rate(long errors, long decisions, int valid)
{
    if (!valid)
        printf(" %9s", "-");
    else
        printf(" %9.2e", (double)errors / decisions);
}

static void sweep_alignment(const sweep_settings *set, int align)
{
    static const rsse_double unit_tap[1] = { { 1.0, 0.0 } };
    const rsse_double *h = set->unit ? unit_tap : rsse_channel_a;
    int taps = set->unit ? 1 : RSSE_CHANNEL_TAPS;
    rsse_double target[4];
    rsse_record rec;
    rsse_cplx coef[RSSE_N];
    rsse_rng uw_rng;
    int gain, n;

    rsse_minimum_phase(h, taps, target);
    memset(&rec, 0, sizeof rec);
    rsse_quantize_taps(target, &rec);
    rec.qam = set->qam;
    rsse_rng_seed(&uw_rng, set->seed ^ 0x5555);
    for (n = 0; n < RSSE_UW_LEN; n++) {
        int m = rsse_levels(set->qam);

        rec.uw[n] = (uint16_t)((rsse_rng_below(&uw_rng, m) << 5) | rsse_rng_below(&uw_rng, m));
    }
    if (rsse_coefficients(h, taps, &rec, 1.0, coef) != 0) {
        fprintf(stderr, "rsse_sweep: coefficients saturate\n");
        exit(1);
    }

    printf("\nalignment %s (x16 = %s)\n",
           align == ALIGN_TOP ? "top of word" : "sign-extended",
           align == ALIGN_TOP ? "smp * 16" : "smp");
    printf("%4s %8s %5s %5s %9s %8s %7s %7s %7s %7s %7s %8s %5s %9s %9s %8s %5s %15s %15s\n",
           "G", "step16", "S", "S8", "spec_rms", "clip_sig", "room_dB", "sat_fft",
           "sat_pre", "sat_ift", "snr_dB", "peak_err", "at", "ser_S", "ser_S8",
           "offset", "at", "offset_0", "offset_511");

    for (gain = 0; gain <= 9; gain++) {
        double grid16 = set->input_step * ldexp(1.0, gain - 9) *
                        (align == ALIGN_TOP ? 16.0 : 1.0);
        int e = log2_exact(grid16 / 64.0);
        int exponent = log2_exact(grid16);
        int shift_spec = exponent >= 0 && exponent <= 7 ? exponent : -1;
        int shift_prescaled = e + 3 >= 0 && e + 3 <= 7 ? e + 3 : -1;
        double spectrum_rms;
        sweep_result res;

        sweep_point(set, align, gain, h, taps, &rec, coef, grid16,
                    shift_spec, shift_prescaled, &res);
        spectrum_rms = sqrt(res.spectrum_power / res.spectrum_values);

        printf("%4d %8.3f", gain, grid16);
        if (shift_spec >= 0)
            printf(" %5d", shift_spec);
        else
            printf(" %5s", "-");
        if (shift_prescaled >= 0)
            printf(" %5d", shift_prescaled);
        else
            printf(" %5s", "-");
        printf(" %9.1f %8.2f %7.2f %7ld %7ld %7ld %7.2f %8.3f %5d",
               spectrum_rms, 32767.0 / spectrum_rms,
               20.0 * log10(32767.0 / res.spectrum_peak), res.sat.fft, res.sat.prefilter,
               res.sat.ifft, 10.0 * log10(res.signal / res.error),
               res.peak_error, res.peak_position);
        print_rate(res.errors_spec, res.decisions, shift_spec >= 0);
        print_rate(res.errors_prescaled, res.decisions, shift_prescaled >= 0);
        printf(" %8.3f %5d %7.3f/%-7.3f %7.3f/%-7.3f\n", res.offset_peak, res.offset_position,
               res.offset_first[0], res.offset_first[1], res.offset_last[0], res.offset_last[1]);
        if (res.input_saturated)
            printf("     input saturated %ld times\n", res.input_saturated);
    }
}

/* ----------------------------------------------------------------------------
 * Main
 * ------------------------------------------------------------------------- */

static void usage(void)
{
    fprintf(stderr, "usage: rsse_sweep [--blocks N] [--seed N] [--snr DB] "
                    "[--states 2|4|8] [--qam 0..3] [--input-step D] [--unit] [--no-bias-tables]\n");
    exit(2);
}

int main(int argc, char **argv)
{
    sweep_settings set;
    int a;

    set.blocks = 200;
    set.seed = 7;
    set.snr_db = 40.0;
    set.states = 8;
    set.qam = 3;
    set.input_step = 16;
    set.unit = 0;

    for (a = 1; a < argc; a++) {
        if (!strcmp(argv[a], "--unit")) {
            set.unit = 1;
            continue;
        }
        if (!strcmp(argv[a], "--no-bias-tables")) {
            rsse_bias_tables = 0;
            continue;
        }
        if (a + 1 >= argc)
            usage();
        if (!strcmp(argv[a], "--blocks"))
            set.blocks = atoi(argv[++a]);
        else if (!strcmp(argv[a], "--seed"))
            set.seed = strtoull(argv[++a], 0, 0);
        else if (!strcmp(argv[a], "--snr"))
            set.snr_db = atof(argv[++a]);
        else if (!strcmp(argv[a], "--states"))
            set.states = atoi(argv[++a]);
        else if (!strcmp(argv[a], "--qam"))
            set.qam = atoi(argv[++a]);
        else if (!strcmp(argv[a], "--input-step"))
            set.input_step = atoi(argv[++a]);
        else
            usage();
    }
    if (set.blocks < 1 || (set.states != 2 && set.states != 4 && set.states != 8) ||
        set.qam < 0 || set.qam > 3 || set.input_step < 1)
        usage();

    printf("rsse_sweep: %d blocks of %d-QAM, %s, input step %d LSB, "
           "seed %llu, SNR %.1f dB for the symbol error rates, STATES = %d\n",
           set.blocks, rsse_levels(set.qam) * rsse_levels(set.qam),
           set.unit ? "clean channel with unit coefficients" : "channel A", set.input_step,
           (unsigned long long)set.seed, set.snr_db, set.states);
    printf("step16: grid step of the prefiltered sample; S: grid shift to a trellis "
           "step of 64 (- where none exists); S8: the same with the sample times 8 "
           "first\nspec_rms, clip_sig, room_dB: spectrum rms per part, full scale in "
           "rms, peak below full scale; snr_dB, peak_err (grid steps) and at "
           "(position): noise-free output against the ideal prefiltered signal; "
           "ser_S, ser_S8: symbol error rate after the trellis; offset and at, "
           "offset_0, offset_511 (I/Q): mean noise-free error of a position over "
           "the blocks, in grid steps\n");
    sweep_alignment(&set, ALIGN_TOP);
    sweep_alignment(&set, ALIGN_SIGN_EXTENDED);
    return 0;
}
