#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <pthread.h>

static inline uint64_t rotl(uint64_t x, int r) { return (x << r) | (x >> (64 - r)); }

static uint64_t hash(uint64_t value, uint32_t version)
{
    uint64_t n = version & 0xFFFFF;
    uint64_t a = value;
    uint64_t b = ((n << 44) | 0xB7E151628AEULL) ^ n;
    a += b; b ^= rotl(a, 13) ^ rotl(a, 41);
    a = rotl(a, 32);
    a += b; b ^= rotl(a, 17) ^ rotl(a, 53);
    a = rotl(a, 32);
    a += b; b ^= rotl(a, 29) ^ rotl(a, 7);
    return a ^ b;
}

static uint64_t target;

static inline uint64_t step(uint64_t x)
{
    return (x & 1) ? target - hash(x, 1) : hash(x, 0);
}

#define DP_BITS 20
#define TABLE_BITS 20
typedef struct { uint64_t point, start, length; } entry_t;
static entry_t *table;
static pthread_mutex_t lock = PTHREAD_MUTEX_INITIALIZER;
static volatile int found = 0;
static uint64_t result_o, result_r;

static uint64_t splitmix(uint64_t *s)
{
    uint64_t z = (*s += 0x9E3779B97F4A7C15ULL);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

/* Walk both starts to the point where they merge, and keep it if it is a claw. */
static int resolve(uint64_t x, uint64_t lx, uint64_t y, uint64_t ly)
{
    while (lx > ly) { x = step(x); lx--; }
    while (ly > lx) { y = step(y); ly--; }
    if (x == y) return 0;
    while (step(x) != step(y)) { x = step(x); y = step(y); }
    if ((x & 1) == (y & 1)) return 0;
    result_o = (x & 1) ? y : x;
    result_r = (x & 1) ? x : y;
    return 1;
}

static void *walk(void *argument)
{
    uint64_t seed = (uint64_t)(uintptr_t)argument;
    while (!found) {
        uint64_t start = splitmix(&seed);
        uint64_t x = start, length = 0;
        while (!found && (x >> (64 - DP_BITS)) != 0 && length < (40ULL << DP_BITS)) { x = step(x); length++; }
        if (found || (x >> (64 - DP_BITS)) != 0) continue;
        pthread_mutex_lock(&lock);
        entry_t *slot = &table[x & ((1ULL << TABLE_BITS) - 1)];
        if (slot->length != 0 && slot->point == x && slot->start != start) {
            entry_t other = *slot;
            pthread_mutex_unlock(&lock);
            if (resolve(start, length, other.start, other.length)) { found = 1; }
            continue;
        }
        slot->point = x; slot->start = start; slot->length = length;
        pthread_mutex_unlock(&lock);
    }
    return NULL;
}

int main(int argc, char **argv)
{
    if (argc != 4) { fprintf(stderr, "usage: hash_claw WORD AGENT THREADS\n"); return 2; }
    uint64_t word = strtoull(argv[1], NULL, 0), agent = strtoull(argv[2], NULL, 0);
    int threads = atoi(argv[3]);
    uint64_t initial = (16ULL << 59) | (word << 24);
    uint64_t operand = (agent << 59) | (1ULL << 24);
    target = hash(operand, 1) + hash(initial, 0);
    table = calloc(1ULL << TABLE_BITS, sizeof(entry_t));
    pthread_t thread[64];
    for (int t = 0; t < threads; t++) pthread_create(&thread[t], NULL, walk, (void *)(uintptr_t)(t * 7919 + 1));
    for (int t = 0; t < threads; t++) pthread_join(thread[t], NULL);
    if (hash(result_o, 0) + hash(result_r, 1) != target) { fprintf(stderr, "claw check failed\n"); return 1; }
    printf("word %llu agent %llu initial %016llx operand %016llx old %016llx readback %016llx\n",
           (unsigned long long)word, (unsigned long long)agent, (unsigned long long)initial,
           (unsigned long long)operand, (unsigned long long)result_o, (unsigned long long)result_r);
    return 0;
}
