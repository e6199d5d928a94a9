#pragma once

#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "core/model.h"
#include "core/policy.h"

namespace lihir {

// CHANGE LIST

enum class ChangeKind { Diode, Jump, Via, Decap, Fill, Wiring };

// One record; coordinates in database units of the list's own units
struct ChangeRecord {
  ChangeKind kind = ChangeKind::Via;
  int line = 0;  // line in the file it was read from
  std::string net, signature;                 // diode, jump, via, wiring
  std::string gateInstance, gatePin;          // diode, jump
  std::string diodeCell, diodeInstance;       // diode
  Point at;                                   // diode, via, decap
  Orient orient = Orient::N;                  // diode, decap
  std::vector<std::string> replacedFillers;   // diode
  std::string fromLayer, toLayer;             // jump
  std::vector<Rect> guides;                   // jump
  std::string cutLayer, oldVia, newVia;       // via
  std::string fillerInstance, fillerCell, decapCell, decapInstance;  // decap
  std::string layer;                          // fill
  Rect window;                                // fill
  std::string digest;                         // fill
  std::vector<Rect> shapes;                   // fill
  std::string pins, routing;                  // wiring: digest of the net's pin shapes, DEF routing options
};

// A via that the layout defines, carried so that replay can define it where the layout does not
struct ChangeViaDef {
  int line = 0;
  std::string name;
  std::vector<std::pair<std::string, Rect>> shapes;  // layer and rectangle about the origin
};

struct ChangeList {
  std::string design;
  Coord units = 1000;
  std::vector<ChangeRecord> records;
  std::vector<ChangeViaDef> viaDefs;
};

std::string changeKindName(ChangeKind kind);
ChangeList readChanges(const std::string& path);
void writeChanges(const ChangeList& changes, const std::string& path);

// WIRING OF JUMPED NETS

// Digest of the shapes of every pin on a net, without instance names. Components that the patch adds on the net
// count as well.
std::string pinDigest(const Technology& tech, const Design& design, int net, const std::vector<NewComponent>& added = {});

// The routing options of a net's statement, tokens separated by one space; empty for a net without wiring
std::string netRouting(const Design& design, int net);

// Replaces the wiring records of the list by one for each net with a jump record, holding the wiring that the
// layout gives the net with the list's swaps on it undone. A via of that wiring that the LEF does not define goes
// into a viadef record. Returns the nets that get no record, each with the reason.
std::map<std::string, std::string> recordWiring(ChangeList& changes, const Technology& tech, const Design& design,
                                                const std::set<std::string>& lefVias);

// SIGNATURES

// FNV-1a, 64 bits, as 16 hexadecimal digits
std::string fnv1aHex(const std::string& text);

// Generated instance names (synthesis numbering, hierarchy numbering and the flow's repair and tree steps)
bool isGeneratedInstanceName(const std::string& name);

struct NetSignatures {
  std::vector<std::string> byNet;                      // empty for special and supply nets
  std::multimap<std::string, int> netsBySignature;
};

NetSignatures computeSignatures(const Technology& tech, const Design& design);

// Digest of the non-fill shapes of one layer that touch a window
std::string fillDigest(const Technology& tech, const ShapeIndex& index, int layer, const Rect& window);

// Digest of the cell and macro boxes that touch a window, for fill on a layer below the metals
std::string cellDigest(const Technology& tech, const Design& design, const Rect& window);

// REPLAY

enum class ReplayOutcome { Applied, Adapted, Dropped, Pending };

// Diodes, jumps and wiring, which the first stage of a replay takes
bool cellStage(ChangeKind kind);
std::string replayOutcomeName(ReplayOutcome outcome);

struct ReplayMatch {
  ReplayOutcome outcome = ReplayOutcome::Dropped;
  std::string net;     // the matched net of the new design, empty when none
  std::string reason;  // why adapted or dropped
};

// Matches each record to the new design by signature, with the record's net name as a hint among equal signatures
std::vector<ReplayMatch> matchChanges(const ChangeList& changes, const Technology& tech, const Design& design,
                                      const NetSignatures& signatures);

// The net of a record in the new design, found by its signature with the name as a hint; -1 and the reason when none
int matchNet(const ChangeRecord& change, const Design& design, const NetSignatures& signatures, std::string& reason);

// Signatures taken afresh, by net name, from the layout that the list was written from
void resignChanges(ChangeList& changes, const Technology& tech, const Design& source);

struct ReplayEntry {
  int line = 0;  // of the record in the change list
  ChangeKind kind = ChangeKind::Via;
  ReplayOutcome outcome = ReplayOutcome::Pending;
  std::string object;  // net of the new design, decap instance, or layer@window of fill
  std::string reason;  // empty when applied as recorded
};

struct ReplayReport {
  std::string design;
  std::vector<ReplayEntry> entries;  // one for each record, in the order of the list
};

void writeReplayReport(const ReplayReport& report, const std::string& path);
ReplayReport readReplayReport(const std::string& path);

// What the engine's modules judge for replay
struct ReplayChecks {
  // Why a gate pin of the net no longer violates an antenna rule, empty while it does
  std::function<std::string(const Design&, int net, int component, const std::string& pin)> gateClear;
  // One reason for each swap, empty when the swap is legal in the layout together with the swaps before it
  std::function<std::vector<std::string>(const Technology&, const Design&, const std::vector<ViaSwap>&)> judgeSwaps;
  std::map<std::string, std::pair<Coord, Coord>> fillSpacing;  // fill layer to its space to fill and to non-fill
  std::map<std::string, std::string> protectedNets;  // clock and dont-touch nets, with the reason they are left alone
  double diodeReachMicrons = 10;  // half side of the box around the gate in which a moved diode may go
};

// Diodes, jumps and the recorded wiring of jumped nets. A jumped net takes its recorded wiring where its pins are
// where they were and the wiring keeps its space, and is routed again on guides otherwise. Every other entry stays
// pending.
struct CellReplay {
  ReplayReport report;
  Patch patch;
  std::map<std::string, std::vector<FillShape>> guides;  // jump nets to route again
  std::vector<std::string> wired;                         // jump nets that took their recorded wiring
  ChangeList replayed;  // the applied and adapted records as they now stand
};

CellReplay replayCells(const ChangeList& changes, const Technology& tech, const Design& design, const Policy& policy,
                       const ReplayChecks& checks);

// Via, decap and fill records, in the order of the list, each run of one kind judged on the layout that the runs
// before it left. Writes the replayed layout and returns the report and the replayed records, the cells' included.
struct WireReplay {
  ReplayReport report;
  ChangeList replayed;
};

WireReplay replayWires(const ChangeList& changes, Technology& tech, const std::string& layout,
                       const ReplayChecks& checks, const CellReplay& cells, const std::string& output);

}  // namespace lihir
